# ============================================================================
# settings.py
# Flow settings of a level, read through tclsh
# ============================================================================

import json
import subprocess

DUMP = r"""
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}
proc entry {name value} {
  set items {}
  if {![catch {llength $value}]} {
    foreach item $value { lappend items [quote $item] }
  }
  return "[quote $name]: {\"text\": [quote $value], \"items\": \[[join $items ,]\]}"
}
source flow/common/kit.tcl
source [lindex $argv 0]
set entries {}
foreach name [lsort [info globals]] {
  if {![regexp {^(kit|design|synth|floorplan|pdn|place|scan|cts|route|repair|final)_} $name]} continue
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      lappend entries [entry ${name}($key) [set ${name}($key)]]
    }
  } else {
    lappend entries [entry $name [set $name]]
  }
}
puts "{[join $entries ,]}"
"""


class Settings:
    """Variables of kit.tcl and a level's config.tcl, by name."""

    def __init__(self, config_path):
        result = subprocess.run(["tclsh", "/dev/stdin", config_path], input=DUMP,
                                capture_output=True, text=True, check=False)
        if result.returncode != 0:
            raise RuntimeError(f"cannot read {config_path}: {result.stderr.strip()}")
        self.path = config_path
        self.values = json.loads(result.stdout)

    def __contains__(self, name):
        return name in self.values

    def text(self, name):
        if name not in self.values:
            raise KeyError(f"{self.path} does not set {name}")
        return self.values[name]["text"]

    def items(self, name):
        self.text(name)
        return self.values[name]["items"]

    def number(self, name):
        return float(self.text(name))

    def numbers(self, name):
        return [float(item) for item in self.items(name)]

    def pairs(self, name):
        items = self.items(name)
        return dict(zip(items[0::2], items[1::2]))
