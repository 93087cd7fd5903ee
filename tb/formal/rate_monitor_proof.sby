# Unbounded proof (k-induction on z3) of the rate monitor's registered
# compares against the specification's level rule
# (tb/formal/rate_monitor_proof.sv); the task any_step lets the read
# pointer jump and must fail
[tasks]
proof
any_step

[options]
proof: mode prove
proof: depth 4
any_step: mode bmc
any_step: depth 6

[engines]
proof: smtbmc z3
any_step: smtbmc z3

[script]
proof: read -formal -sv rate_monitor_proof.sv cmp_rate_monitor.sv
any_step: read -formal -sv rate_monitor_proof.sv cmp_rate_monitor.sv
proof: chparam -set ANY_READ_STEP 0 rate_monitor_proof
any_step: chparam -set ANY_READ_STEP 1 rate_monitor_proof
prep -top rate_monitor_proof

[files]
rate_monitor_proof.sv
../../rtl/cmp_rate_monitor.sv
