# Function mode of the I/O ECO revision, in ps and fF

source constraints/func.sdc

# Stream budgets
# The LZ back end moves north at the top level, so both streams get longer
# wires outside the block. The two ready signals keep the base budget of
# 470 ps. The reference pin of the base file is reused, because OpenSTA
# can't replace an input delay with a different one.
set_input_delay {*}$main -max 588 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$main -max 647 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tdest* m_axis_tlast m_axis_tvalid}]
