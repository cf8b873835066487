# Alfalfa-KNN top: the modes of the 1,066 MHz grade, shared by its release and a metal revision

[[mode]]
name = "func"
sdc = ["constraints/alfalfa_knn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alfalfa_knn.shift.sdc"]

# main reset, synchronous at the pin and timed with the streams
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.42]

# scan inputs, held by the tester in functional operation
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]
