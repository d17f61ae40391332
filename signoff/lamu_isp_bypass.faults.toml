# Hand-made mutants of the replacement bypass, planted in the patched copy that make eco1-source
# writes. The run that tests BYPASS must catch each one, because no mutant of the draw touches it.
[[fault]]
name = "bypass_gate_removed"
build = "patch -p1 --fuzz=0 -d build/eco1/source < eco/faults/bypass_gate_removed.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_reset_set"
build = "patch -p1 --fuzz=0 -d build/eco1/source < eco/faults/bypass_reset_set.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_lanes_live"
build = "patch -p1 --fuzz=0 -d build/eco1/source < eco/faults/bypass_lanes_live.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_read_missing"
build = "patch -p1 --fuzz=0 -d build/eco1/source < eco/faults/bypass_read_missing.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_write_held"
build = "patch -p1 --fuzz=0 -d build/eco1/source < eco/faults/bypass_write_held.patch"
fails = "bench:run/test=bypass"
