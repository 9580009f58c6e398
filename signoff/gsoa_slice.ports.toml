# port budgets of the ring slice: each path spends at most a quarter period between its register and its pin
# emit ports face the die's south edge, at the top's 400 ps plus 22 ps for its port buffer and edge wire
[[timing.port]]
name = ["emit_*"]
modes = ["func"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]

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
