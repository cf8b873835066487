# Alfalfa-KNN top, metal revision 1: faults planted in the patched RTL, each caught by the testbench
