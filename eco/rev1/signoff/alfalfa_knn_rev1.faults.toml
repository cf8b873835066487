# Alfalfa-KNN top, metal revision 1: faults planted in the patched RTL, each caught by the testbench
#
# Each patch applies to the patched copy that make rev1-sources writes (build/rev1/src), which the
# design file of metal revision 1 points at.

# an illegal kind that does not set STATUS.BUS_ERROR: halfword transfers
[[fault]]
patch = "tests/faults/rev1_halfword_no_bus_error.patch"
fails = "bench"

# the clear is ignored: a write to STATUS with bit 4 set leaves BUS_ERROR set
[[fault]]
patch = "tests/faults/rev1_bus_error_clear_ignored.patch"
fails = "bench"

# a clear without bit 4: every write to STATUS clears BUS_ERROR
[[fault]]
patch = "tests/faults/rev1_bus_error_clear_any_write.patch"
fails = "bench"

# PARAM.REV reads 0, as in release 1.2
[[fault]]
patch = "tests/faults/rev1_rev_reads_0.patch"
fails = "bench"
