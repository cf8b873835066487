# Alfalfa-KNN top, derivative K16: function entries of its sign-off configuration

# A workload whose passes hold 2,048 candidates instead of 4,096. Its passes are clean and within the
# cycle goal, so only the testbench's check of the measured pass size can fail it.
[[fault]]
name = "workload_short_pass"
build = "python3 model/knn_model.py generate --k 16 --k-above --pass-len 2048 --out tests/cases_k16"
fails = "bench"
