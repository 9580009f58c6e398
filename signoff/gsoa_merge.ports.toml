# port budgets of the merge: each path spends at most a quarter period between its register and its pin, except on
# the slice buses (below), and the ports that face the die's edges keep the top's pin budget, the top's measured
# share and a margin
# each slice's ready leaves a register at the pin, and the slice takes more of the cycle for it
[[timing.port]]
name = ["slice*_ready"]
modes = ["func"]
output_ns = [0.0, 0.720]

# The partition buses come from the slices' queue head registers, whose clock-to-output and port buffer keep them
# 25 ps after the mean clock arrival in every mode. Their paths into the input buffers' next state take several
# gates, so the merge takes 20 ps of the 180 ps that the top's corridor leaves unused.
[[timing.port]]
name = ["slice*"]
modes = ["func"]
input_ns = [0.025, 0.647]

[[timing.port]]
name = ["slice*"]
modes = ["shift"]
input_ns = [0.025, 3.0]

# the tokens come from the top's intake registers, which keep them 25 ps after the mean arrival as well
[[timing.port]]
name = ["token_valid", "token_data"]
modes = ["func"]
input_ns = [0.025, 0.667]

[[timing.port]]
name = ["token_valid", "token_data"]
modes = ["shift"]
input_ns = [0.025, 3.0]

# setup's ready at 578 + 23 + 10 ps, and so_ready held to the same budget, since it reaches the same load enables
[[timing.port]]
name = ["setup_ready", "so_ready"]
modes = ["func"]
input_ns = [0.0, 0.611]

[[timing.port]]
name = ["setup_valid"]
modes = ["func"]
output_ns = [0.0, 0.654]

[[timing.port]]
name = ["setup_data"]
modes = ["func"]
output_ns = [0.0, 0.638]

[[timing.port]]
name = ["so_valid"]
modes = ["func"]
output_ns = [0.0, 0.548]

[[timing.port]]
name = ["so_data"]
modes = ["func"]
output_ns = [0.0, 0.502]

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
