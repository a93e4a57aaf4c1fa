# Before global route, revision c: the stage's repair of setup and hold (repair_timing_helper with
# neither -setup nor -hold) becomes a setup repair and then a hold repair with the margin of each
# endpoint class, as after the clock tree; with one margin it would buffer every endpoint of the
# classes with smaller margins up to the largest
source [file join [file dirname [info script]] hold_classes.tcl]

# One thread for the rest of the stage. Each repair below ends with the incremental global route,
# whose pin access for the new buffers runs on the stage's threads and numbers their access points
# in the order in which the threads finish: two builds of revision c's top from the same 4_cts.odb
# on one machine wrote 5_1_grt.odb files that differ only in the ids of the hold buffers' access
# points (same DEF, same route guides, same log).
set_thread_count 1

if {[info commands repair_timing_flow] eq ""} {
  rename repair_timing_helper repair_timing_flow
}

proc repair_timing_helper {args} {
  if {"-setup" in $args || "-hold" in $args} {
    repair_timing_flow {*}$args
    return
  }
  repair_timing_flow -setup {*}$args
  repair_hold_by_class $args
}
