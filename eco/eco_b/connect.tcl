set patch_module gsoa_eco_b_admit

# patch inputs: the registers whose inverted outputs they take
set patch_inputs {
  head_max_n[0] {register u_intake.buffer_head[166]}
  head_max_n[1] {register u_intake.buffer_head[167]}
  head_max_n[2] {register u_intake.buffer_head[168]}
  head_max_n[3] {register u_intake.buffer_head[169]}
  head_max_n[4] {register u_intake.buffer_head[170]}
  head_max_n[5] {register u_intake.buffer_head[171]}
  head_max_n[6] {register u_intake.buffer_head[172]}
  head_max_n[7] {register u_intake.buffer_head[173]}
  head_max_n[8] {register u_intake.buffer_head[174]}
  head_max_n[9] {register u_intake.buffer_head[175]}
  ring_free_n[0] {register u_intake.ring_free[0]}
  ring_free_n[1] {register u_intake.ring_free[1]}
  ring_free_n[2] {register u_intake.ring_free[2]}
  ring_free_n[3] {register u_intake.ring_free[3]}
  ring_free_n[4] {register u_intake.ring_free[4]}
  ring_free_n[5] {register u_intake.ring_free[5]}
  ring_free_n[6] {register u_intake.ring_free[6]}
  ring_free_n[7] {register u_intake.ring_free[7]}
  head_first_n {register u_intake.buffer_head[163]}
  head_empty_n {register u_intake.buffer_head[165]}
  ring_room_n {register u_intake.ring_room}
}

# The base reads the register's inverted output straight into the start's
# and the append's gates, so the patch's inverted ring room takes over every
# load of that output but the register's own hold logic and the scan chain.
set patch_outputs {
  ring_room_start_n {register u_intake.ring_room}
}

# The compare's registers keep the patch and their scan successor on their
# outputs, and their other loads, which have slack to spare, move behind a
# spare buffer.
set spare_buffers {
  BUFx2_ASAP7_75t_L u_intake.ring_free[0]
  BUFx2_ASAP7_75t_L u_intake.ring_free[1]
  BUFx2_ASAP7_75t_L u_intake.ring_free[2]
  BUFx2_ASAP7_75t_L u_intake.ring_free[3]
  BUFx2_ASAP7_75t_L u_intake.ring_free[4]
  BUFx2_ASAP7_75t_L u_intake.ring_free[5]
  BUFx2_ASAP7_75t_L u_intake.ring_free[6]
  BUFx2_ASAP7_75t_L u_intake.ring_free[7]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[166]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[167]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[168]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[169]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[170]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[171]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[172]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[173]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[174]
  BUFx2_ASAP7_75t_L u_intake.buffer_head[175]
}
