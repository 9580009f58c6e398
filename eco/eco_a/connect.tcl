# The patch is given as cells, because the readies arrive late in the cycle.
# A port lets the candidate pass when it is not bound for it, holds no
# triangle, or is ready, and that early term is formed from registers. The
# first gates behind each ready's port buffer are replaced in place by gates
# that take the early term as well, so the readies pass no more gates than in
# the base. Every use of the readies past the output registers' own valid and
# event logic is qualified by a loadable candidate, so the loadable binding
# stands in for the binding. Each cell: master, name, pins and their nets;
# the early terms first, then the first gates behind the readies, then the
# copies of each port's own ready, each behind a delay cell in place of the
# buffer that the gate it comes after had.
set patch_cells {
  INVx1_ASAP7_75t_R setup_loadable_inverter {A setup_loadable Y setup_loadable_n}
  OR2x2_ASAP7_75t_R setup_early_or {A setup_valid_n B setup_loadable_n Y setup_early}
  INVx1_ASAP7_75t_R so_loadable_inverter {A so_loadable Y so_loadable_n}
  OR2x2_ASAP7_75t_R so_early_or {A so_valid_n B so_loadable_n Y so_early}
  OR2x6_ASAP7_75t_SL setup_ready_or {A setup_ready B setup_early Y setup_ready_load}
  NOR2x2_ASAP7_75t_SL setup_ready_nor {A setup_ready B setup_early Y setup_ready_load_n}
  NOR2x2_ASAP7_75t_SL so_ready_nor {A so_ready B so_early Y so_ready_load_n}
  OA21x2_ASAP7_75t_SL so_load_gate {A1 so_ready A2 so_early B so_loadable Y so_load}
  OA221x2_ASAP7_75t_SL retire_gate {A1 setup_ready A2 setup_early B1 so_ready B2 so_early C retire_condition Y retire_load}
  OA22x2_ASAP7_75t_SL input_gate {A1 so_ready A2 so_early B1 setup_ready B2 setup_early Y input_load}
  INVx1_ASAP7_75t_R setup_ready_inverter {A setup_ready Y setup_ready_inverted}
  HB1xp67_ASAP7_75t_R setup_ready_inverted_delay {A setup_ready_inverted Y setup_ready_n}
  HB1xp67_ASAP7_75t_R setup_ready_delay {A setup_ready Y setup_ready_kept}
  INVx1_ASAP7_75t_R so_ready_inverter {A so_ready Y so_ready_inverted}
  HB1xp67_ASAP7_75t_R so_ready_inverted_delay {A so_ready_inverted Y so_ready_n}
}

# Patch inputs: the readies past their port buffers, the output registers'
# inverted valids, and the three conditions that meet the readies at the roots
# of a load enable (setup_loadable and so_loadable of the selector at the
# setup and stream-out data registers, and the token retire condition at the
# current token). The layout names those nets anew, so they are found from
# the registers that they enable.
set patch_inputs {
  setup_ready {port setup_ready}
  so_ready {port so_ready}
  setup_valid_n {register u_output.setup_valid}
  so_valid_n {register u_output.so_valid}
  setup_loadable {condition u_output.setup_data {setup_ready so_ready}}
  so_loadable {condition u_output.so_data {setup_ready so_ready}}
  retire_condition {condition u_tokens.current_token {setup_ready so_ready}}
}

# the first gates behind the port buffers, each replaced by the patch gate of
# the same role
set patch_outputs {
  setup_ready_load {replace {gate setup_ready BUF*}}
  setup_ready_load_n {replace {gate setup_ready INV*}}
  so_ready_load_n {replace {gate so_ready INV*}}
  so_load {replace {root u_output.so_data {setup_ready so_ready}}}
  retire_load {replace {root u_tokens.current_token {setup_ready so_ready}}}
  input_load {replace {gate {setup_ready so_ready} *}}
}

# gates behind the replaced ones that reach only a port's own valid and event
# registers get that port's ready again: inverted, or as it is
set patch_keep {
  setup_ready {u_output.setup_valid u_output.event_setup} setup_ready_n setup_ready_kept
  so_ready {u_output.so_valid u_output.event_so} so_ready_n so_ready
}
