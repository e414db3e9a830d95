# ------------------------------------------------------------------------------
# bank_write_equiv.ys: bank write against release 1.3's, by induction
# ------------------------------------------------------------------------------
# It runs in a folder that holds the copy under test as kcp_bank_write.sv.
# Gated clocks become logic of one global clock, and every register and named wire of equal name is matched,
# north_write_owner included, which release 1.3 decoded from its rotation
# counter and which is now a register of each north bank.

read_slang --top kcp_bank_write_reference kcp_clock_gate_model.sv bank_write_reference.sv
prep -top kcp_bank_write_reference
flatten
clk2fflogic
rename kcp_bank_write_reference gold
design -stash gold

read_slang --top kcp_bank_write kcp_clock_gate_model.sv kcp_bank_write.sv
prep -top kcp_bank_write
flatten
clk2fflogic
rename kcp_bank_write gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
