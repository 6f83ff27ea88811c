proc
memory_map
opt_clean
async2sync
equiv_make -blacklist blacklist.txt history_gold_view history_gate_view equiv
hierarchy -top equiv
equiv_simple
equiv_induct -seq 1
equiv_status -assert
