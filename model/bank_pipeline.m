-- ============================================================================
-- bank_pipeline.m
-- Bank engine pipeline with forwarding, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Two addresses are enough for every collision. One-bit fields reach
-- saturation of either field alone, and of both, in two updates.
const
  ADDRESSES         : 2;
  INTENSITY_MAX     : 1;
  WEIGHT_MAX        : 1;
  INTENSITY_ADD_MAX : 1;
  WEIGHT_ADD_MAX    : 1;
  FORWARD_DEPTH     : 2;

type
  address_t       : 0 .. ADDRESSES - 1;
  intensity_t     : 0 .. INTENSITY_MAX;
  weight_t        : 0 .. WEIGHT_MAX;
  intensity_add_t : 0 .. INTENSITY_ADD_MAX;
  weight_add_t    : 0 .. WEIGHT_ADD_MAX;
  tag_t           : 0 .. 1;
  operation_t     : enum { UPDATE, DRAIN };

  cell_t : record
    intensity : intensity_t;
    weight    : weight_t;
  end;

  -- The expected cell is a reference field, set at issue
  request_t : record
    valid         : boolean;
    operation     : operation_t;
    address       : address_t;
    intensity_add : intensity_add_t;
    weight_add    : weight_add_t;
    strip         : tag_t;
    data          : cell_t;
    expected      : cell_t;
  end;

  write_t : record
    valid   : boolean;
    address : address_t;
    data    : cell_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Bank engine and SRAM
  sram          : array [address_t] of cell_t;
  read_stage    : request_t;
  add_stage     : request_t;
  forward_new   : write_t;
  forward_old   : write_t;
  sweep_address : address_t;
  ready         : boolean;
  saturated     : boolean;

  -- Stimulus
  strip_open      : boolean;
  strip_tag       : tag_t;
  abortable       : boolean;

  -- Reference
  grid                : array [address_t] of cell_t;
  grid_saturated      : boolean;
  strip_grid          : array [address_t] of cell_t;
  strip_saturated     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearRequest(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearWrite(var write : write_t);
begin
  undefine write;
  write.valid := false;
end;

function ZeroCell() : cell_t;
var
  cell : cell_t;
begin
  cell.intensity := 0;
  cell.weight := 0;
  return cell;
end;

function Overflows(cell : cell_t; intensity_add : intensity_add_t; weight_add : weight_add_t) : boolean;
begin
  return cell.intensity + intensity_add > INTENSITY_MAX | cell.weight + weight_add > WEIGHT_MAX;
end;

-- Both fields saturate together, and the cell is written back unchanged
function Accumulate(cell : cell_t; intensity_add : intensity_add_t; weight_add : weight_add_t) : cell_t;
var
  result : cell_t;
begin
  result := cell;
  if !Overflows(cell, intensity_add, weight_add) then
    result.intensity := cell.intensity + intensity_add;
    result.weight := cell.weight + weight_add;
  end;
  return result;
end;

-- Newest pending write first, then the older one, then the read data
function Forward(address : address_t; data : cell_t) : cell_t;
begin
  if forward_new.valid & forward_new.address = address then
    return forward_new.data;
  end;
  if FORWARD_DEPTH >= 2 & forward_old.valid & forward_old.address = address then
    return forward_old.data;
  end;
  return data;
end;

function IsStripUpdate(request : request_t) : boolean;
begin
  return request.valid & request.operation = UPDATE & request.strip = strip_tag;
end;

-- The grid at the strip's start is kept only while the strip can be aborted
procedure CloseAbort();
begin
  abortable := false;
  undefine strip_grid;
  undefine strip_saturated;
end;

-- ============================================================================
-- Issue into the reference grid
-- ============================================================================

procedure IssueUpdate(var request : request_t; address : address_t; intensity_add : intensity_add_t; weight_add : weight_add_t);
begin
  request.valid := true;
  request.operation := UPDATE;
  request.address := address;
  request.intensity_add := intensity_add;
  request.weight_add := weight_add;
  request.strip := strip_tag;
  request.expected := grid[address];

  if Overflows(grid[address], intensity_add, weight_add) then
    grid_saturated := true;
  end;
  grid[address] := Accumulate(grid[address], intensity_add, weight_add);
end;

procedure IssueDrain(var request : request_t; address : address_t);
begin
  request.valid := true;
  request.operation := DRAIN;
  request.address := address;
  request.strip := strip_tag;
  request.expected := grid[address];

  grid[address] := ZeroCell();
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

-- The request is presented on port A during the cycle that ends at this edge.
-- Abort is sampled in the same cycle and cancels every update of the open
-- strip that has not been written, including the one in the add stage.
procedure ClockEdge(presented : request_t; abort : boolean);
var
  write  : write_t;
  value  : cell_t;
  result : cell_t;
  issued : request_t;
begin
  ClearWrite(write);

  -- Add stage
  if add_stage.valid & !(abort & IsStripUpdate(add_stage)) then
    value := Forward(add_stage.address, add_stage.data);
    assert !isundefined(value.intensity) & !isundefined(value.weight) "read data is known";

    if add_stage.operation = UPDATE then
      assert value = add_stage.expected "update reads the reference cell";
      if Overflows(value, add_stage.intensity_add, add_stage.weight_add) then
        saturated := true;
      end;
      result := Accumulate(value, add_stage.intensity_add, add_stage.weight_add);
    else
      assert value = add_stage.expected "drain reads the reference cell";
      result := ZeroCell();
    end;

    write.valid := true;
    write.address := add_stage.address;
    write.data := result;

    if IsStripUpdate(add_stage) then
      CloseAbort();
    end;
  elsif !ready then
    write.valid := true;
    write.address := sweep_address;
    write.data := ZeroCell();
  end;

  -- Port A read sees the array before this edge's port B write
  issued := presented;
  if issued.valid then
    issued.data := sram[issued.address];
  end;

  -- Port B write
  if write.valid then
    sram[write.address] := write.data;
  end;

  -- Pipeline advance
  forward_old := forward_new;
  forward_new := write;

  if read_stage.valid & abort & IsStripUpdate(read_stage) then
    ClearRequest(add_stage);
  else
    add_stage := read_stage;
  end;
  read_stage := issued;

  -- Zero sweep
  if !ready then
    if sweep_address = ADDRESSES - 1 then
      ready := true;
      undefine sweep_address;
    else
      sweep_address := sweep_address + 1;
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The array keeps its contents through reset. The reference grid is the
-- state that the zero sweep leaves.
procedure Reset();
begin
  ClearRequest(read_stage);
  ClearRequest(add_stage);
  ClearWrite(forward_new);
  ClearWrite(forward_old);
  sweep_address := 0;
  ready := false;
  saturated := false;

  strip_open := false;
  strip_tag := 0;
  CloseAbort();

  for address : address_t do
    grid[address] := ZeroCell();
  end;
  grid_saturated := false;
end;

-- Power-up contents of the array are unknown
startstate "power up"
  undefine sram;
  Reset();
end;

-- ============================================================================
-- Inputs, one rule per clock cycle
-- ============================================================================

rule "idle"
  true
==>
var
  presented : request_t;
begin
  ClearRequest(presented);
  ClockEdge(presented, false);
end;

-- The top sends no strip before ready
ruleset address : address_t; intensity_add : intensity_add_t; weight_add : weight_add_t do
  rule "first pixel of a strip"
    ready
  ==>
  var
    presented : request_t;
  begin
    strip_tag := 1 - strip_tag;
    strip_open := true;
    abortable := true;
    strip_grid := grid;
    strip_saturated := grid_saturated;

    ClearRequest(presented);
    IssueUpdate(presented, address, intensity_add, weight_add);
    ClockEdge(presented, false);
  end;

  rule "next pixel of a strip"
    ready & strip_open
  ==>
  var
    presented : request_t;
  begin
    ClearRequest(presented);
    IssueUpdate(presented, address, intensity_add, weight_add);
    ClockEdge(presented, false);
  end;
end;

-- The frame counter runs from reset, so drains arrive during the sweep and
-- are dropped there
ruleset address : address_t do
  rule "drain"
    true
  ==>
  var
    presented : request_t;
  begin
    strip_open := false;
    CloseAbort();

    ClearRequest(presented);
    if ready then
      IssueDrain(presented, address);
    end;
    ClockEdge(presented, false);
  end;
end;

-- The top aborts a strip before any of its writes is made
rule "abort"
  abortable
==>
var
  presented : request_t;
begin
  grid := strip_grid;
  grid_saturated := strip_saturated;
  strip_open := false;
  CloseAbort();

  ClearRequest(presented);
  ClockEdge(presented, true);
end;

rule "reset"
  true
==>
begin
  Reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "array matches the reference grid when idle"
  (ready & !read_stage.valid & !add_stage.valid)
  ->
  forall address : address_t do sram[address] = grid[address] end;

invariant "saturated flag matches the reference when idle"
  (ready & !read_stage.valid & !add_stage.valid)
  ->
  saturated = grid_saturated;

invariant "no strip before ready"
  !ready -> (!strip_open & !read_stage.valid & !add_stage.valid);

liveness "pipeline empties and sweep completes"
  ready & !read_stage.valid & !add_stage.valid;
