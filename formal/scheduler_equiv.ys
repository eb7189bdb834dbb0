read_slang tests/cases/equivalence/scheduler_frozen.sv rtl/scheduler.sv --top scheduler_frozen --top scheduler
proc
memory
opt_clean
async2sync

# registers are matched by name, and each output and next state is proved
# by induction over two cycles
equiv_make scheduler_frozen scheduler equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
