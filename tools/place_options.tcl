# Repair options of laypnr for the top's timing repair after placement

# Price area low against the period
# At the default price the repair stopped where a step gained less than it
# cost (RSZ-9933), with about twice the cells' area still free in the rows,
# and left the setup multiplier's final adder (lower_q[32] to product[41]) at
# -48 ps in make ci, beyond the -37 ps that the plan allows before the clock
# tree. With area at 20 per period and the reachable ends closed as well, the
# same placed database came out at +31 ps for 0.1% more area.
set_opt_config -area_per_period 20 -close_reachable 1
