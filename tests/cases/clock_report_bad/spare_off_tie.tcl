# spare flop spare_00_dff_0 with its clock pin moved off its tie net onto a
# net of its own, which no clock reaches
set block [ord::get_db_block]
set pin [[$block findInst spare_00_dff_0] findITerm CLK]
$pin disconnect
$pin connect [odb::dbNet_create $block spare_00_clock_probe]
