set pix_period 8.47
set cfg_period 16.94
set scan_case 0

# port budgets, ECO revision
# The output packer of the next stepping sits east of the block, so the
# pixel budgets are tighter than the base revision's.
set pix_in_budget 4.4
set pix_out_budget 4.6
set axi_budget 7.5
set scan_budget 1.7
set reset_bound 4.0

source [file join [file dirname [info script]] izola_rms.common.sdc]
