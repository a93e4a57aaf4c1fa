# Before global route, revision c: the stage's repair of setup and hold (repair_timing_helper with
# neither -setup nor -hold) becomes a setup repair and then a hold repair with the margin of each
# endpoint class, as after the clock tree; with one margin it would buffer every endpoint of the
# classes with smaller margins up to the largest
source [file join [file dirname [info script]] hold_classes.tcl]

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
