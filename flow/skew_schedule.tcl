# SKEW SCHEDULE
# Each group names the clock pins that are clocked apart from the balanced
# registers of their clock, and its offset in ps at SS against the mean
# arrival of those registers (negative is early). Members are the pin of
# every instance of a library cell, and count is how many there must be.
set skew_schedule {
  banks {
    clock core_clk
    cell fakeram_256x128
    pin clk
    count 8
    offset -100
    reason "the banks need 50 ps of hold at every corner, and the bank reads gain the same time"
  }
}

set skew_tolerance 20                ;# ps at SS, measured against plan
set skew_offset_limit 150            ;# ps, largest offset of any group
