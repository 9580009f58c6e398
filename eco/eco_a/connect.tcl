# The patch is given as cells, because the readies arrive late in the cycle.
# A port lets the candidate pass when it is not bound for it, holds no
# triangle, or is ready, and that early term is formed from registers. Every
# gate behind each ready's input buffer is replaced in place by a gate of the
# same function that takes the early term as well, so the readies pass no
# more gates than in the base, however the layout's repair arranged them.
# Every use of the readies past the output registers' own valid and event
# logic is qualified by a loadable candidate, so the loadable binding stands
# in for the binding. Those valid and event registers keep the port's own
# ready, through a buffer of their own, and also inverted, where the base
# takes it so.
set patch_cells {
  INVx1_ASAP7_75t_R setup_valid_inverter {A setup_valid_n Y setup_valid}
  NAND2x2_ASAP7_75t_SL setup_early_nand {A setup_valid B setup_loadable Y setup_early}
  INVx1_ASAP7_75t_R so_valid_inverter {A so_valid_n Y so_valid}
  NAND2x2_ASAP7_75t_SL so_early_nand {A so_valid B so_loadable Y so_early}
  BUFx2_ASAP7_75t_R setup_ready_buffer {A setup_ready Y setup_ready_kept}
  INVx2_ASAP7_75t_R setup_ready_inverter {A setup_ready Y setup_ready_kept_n}
  BUFx2_ASAP7_75t_R so_ready_buffer {A so_ready Y so_ready_kept}
  INVx2_ASAP7_75t_R so_ready_inverter {A so_ready Y so_ready_kept_n}
}

# Patch inputs: the readies past their input buffers, the output registers'
# inverted valids, and the conditions that meet the readies at the roots of
# the data registers' load enables (setup_loadable and so_loadable of the
# selector). The layout names those nets anew, so they are found from the
# registers that they enable.
set patch_inputs {
  setup_ready {port setup_ready}
  so_ready {port so_ready}
  setup_valid_n {register u_output.setup_valid}
  so_valid_n {register u_output.so_valid}
  setup_loadable {condition u_output.setup_data {setup_ready so_ready}}
  so_loadable {condition u_output.so_data {setup_ready so_ready}}
}
set patch_outputs {}

# each ready with its early term, and the gate that takes a ready and the
# early term in place of each family of gate behind the input buffer
set patch_absorb {
  setup_ready setup_early
  so_ready so_early
}
set absorb_forms {
  INV NOR2x2_ASAP7_75t_SL
  BUF OR2x4_ASAP7_75t_SL
  HB1 OR2x2_ASAP7_75t_R
  AND2 OA21x2_ASAP7_75t_SL
  NAND2 OAI21x1_ASAP7_75t_SL
  AND3 OA211x2_ASAP7_75t_SL
  OA211 OA221x2_ASAP7_75t_SL
  AO21 AO221x2_ASAP7_75t_SL
  OR2 OR3x4_ASAP7_75t_SL
  NOR2 NOR3x2_ASAP7_75t_SL
}

# a gate that takes both readies takes both early terms
set absorb_pair_forms {
  AND2 OA22x2_ASAP7_75t_SL
  NAND2 OAI22x1_ASAP7_75t_SL
  AND3 OA221x2_ASAP7_75t_SL
  NAND3 OAI221xp5_ASAP7_75t_SL
}

# gates behind the input buffers that reach only a port's own valid and
# event registers get that port's ready again
set patch_keep {
  setup_ready {u_output.setup_valid u_output.event_setup} setup_ready_kept setup_ready_kept_n
  so_ready {u_output.so_valid u_output.event_so} so_ready_kept so_ready_kept_n
}
