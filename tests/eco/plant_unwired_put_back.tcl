# Put-back fault planted in the layout session

source $::env(TRIAL_BASE_HOOKS)

# Leave the first load of every buffer put back on the net that it was on, as an insertion would that
# skipped a pin it could not move. The router's own insertion stops with an error of its own on a load
# that is dont_touch, sits on a dont_touch net or was removed, so the fault goes into the command.
rename insert_buffer trial_insert_buffer
proc insert_buffer {args} {
  set load [lindex [lindex $args [expr {[lsearch -exact $args -load_pins] + 1}]] 0]
  set iterm [sta::sta_to_db_pin $load]
  set net [$iterm getNet]
  set buffer [trial_insert_buffer {*}$args]

  # move the load back
  $iterm disconnect
  $iterm connect $net
  puts "plant: left [get_full_name $load] on [$net getName]"
  return $buffer
}
