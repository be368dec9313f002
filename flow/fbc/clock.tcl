# TRUNK RULE
# The clk_core trunk from the south-west pin to the regional gates and the east
# column runs on M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# TREE SETTINGS
# Insertion is budgeted at 350 ps and skew at 80 ps across gated and ungated
# sinks, SRAM clock pins included.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 80
