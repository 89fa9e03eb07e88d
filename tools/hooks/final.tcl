# layout tool: check the wiring by metal alone

set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
