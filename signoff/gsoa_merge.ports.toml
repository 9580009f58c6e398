# port budgets of the merge: each path spends at most a quarter period between its register and its pin
# the partition buses come from the slices' queue head registers, whose clock-to-output and port buffer keep them
# 25 ps after the mean clock arrival in every mode
[[timing.port]]
name = ["slice*"]
input_ns = [0.025, 0.667]

# setup's ports and so_ready are held to setup's 578 ps at the top's east pin plus 22 ps for its port buffer and edge wire
[[timing.port]]
name = ["setup_ready", "setup_valid", "setup_data", "so_ready"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# stream-out data leaves by the north edge: 444 + 22 ps
[[timing.port]]
name = ["so_valid", "so_data"]
modes = ["func"]
output_ns = [0.0, 0.466]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
