# deliberate test bug: one sram clock pin moved from its clock gate to the clock root, far ahead of the flops
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set pin [[$block findInst u_dft.u_b0.u_ram] findITerm clk]
$pin disconnect
$pin connect [$block findNet clk_core]
write_db $::env(FAULT_OUT)
