# HOLD BUFFERS IN SHIFT MODE
# The flow repairs hold in function mode only. In shift mode one scan clock
# drives all three clock pins, so these crossings from clk_fab and clk_disp
# registers into clk_core registers are timed as hold paths and missed by up to
# 7.3 ps at FF in sign-off. Each endpoint gets one buffer in front of its D pin,
# which adds about 12 ps at FF. The crossings keep their own bounds in function
# mode, with hundreds of picoseconds to spare.
set hold_buffer_master BUFx2_ASAP7_75t_R
set hold_buffer_pins {
  u_control.u_encode_sequencer.descriptor[71]$_SDFFE_PP0P_/D
  u_control.u_encode_sequencer.descriptor[70]$_SDFFE_PP0P_/D
  u_display_fifo.u_read_pointer_sync.stage1[3]$_DFF_P_/D
  u_display_fifo.u_read_pointer_sync.stage1[4]$_DFF_P_/D
  u_display_fifo.u_read_pointer_sync.stage1[5]$_DFF_P_/D
  u_display_fifo.u_read_pointer_sync.stage1[6]$_DFF_P_/D
}
