# Hand-made faults of the replacement bypass and of CLEAR_ON_START, planted in the copy that
# make eco3-source patches for releases 1.1 and 1.3. The run named in each must catch it, because no
# mutant of the draw touches it.
[[fault]]
name = "bypass_gate_removed"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/faults/bypass_gate_removed.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_reset_set"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/faults/bypass_reset_set.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_lanes_live"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/faults/bypass_lanes_live.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_read_missing"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/faults/bypass_read_missing.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bypass_write_held"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/faults/bypass_write_held.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "clear_ignored"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/clear_ignored.patch"
fails = "bench"

[[fault]]
name = "clear_without_bit"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/clear_without_bit.patch"
fails = "bench"

[[fault]]
name = "event_wins"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/event_wins.patch"
fails = "bench"

[[fault]]
name = "clears_start_ignored"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/clears_start_ignored.patch"
fails = "bench"

[[fault]]
name = "ignored_start_clears"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/ignored_start_clears.patch"
fails = "bench"

[[fault]]
name = "bit_not_read"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/bit_not_read.patch"
fails = "bench"

[[fault]]
name = "reset_set"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/reset_set.patch"
fails = "bench"

[[fault]]
name = "identifier_old"
build = "patch -p1 --fuzz=0 -d build/eco3/source < eco/eco3/faults/identifier_old.patch"
fails = "bench"
