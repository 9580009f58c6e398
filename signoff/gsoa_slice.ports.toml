# port budgets of the ring slice: each path spends at most a quarter period between its register and its pin
# emit ports face the die's south edge, at the top's 400 ps plus the top's measured share and a margin
[[timing.port]]
name = ["emit_valid", "emit_data"]
modes = ["func"]
input_ns = [0.0, 0.522]

[[timing.port]]
name = ["emit_ready"]
modes = ["func"]
output_ns = [0.0, 0.491]

# the ready leaves a register at the merge's pin, and the slice takes 289 ps of it for its queue's clock gates
[[timing.port]]
name = ["tri_ready"]
modes = ["func"]
input_ns = [0.0, 0.600]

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
