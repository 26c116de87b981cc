source constraints/func.sdc

# two cycles for the fraction update, and the step taken out of timing
set_multicycle_path 2 -setup -to [get_cells u_resampler/mu*]
set_multicycle_path 1 -hold -to [get_cells u_resampler/mu*]
set_false_path -through [get_pins u_resampler/job_step*/Q]
