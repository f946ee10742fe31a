# Settings common to the two sessions that write the partition's timing view
# (psr_channel_abstract.tcl and psr_channel_model.tcl).

# Slew budget at the partition's data inputs, in ps, at every corner. The top drives each data
# input with at most this slew; the view states it as the pin's max_transition, so that the top's
# repair and sign-off hold the top to it. Setup arcs are written at this slew and hold arcs at a
# sharp edge.
set channel_model_input_slew_limit 60.0

# Path that each corner's clock-to-output arcs follow: the view has one table for max and min, so it
# follows the check that binds at that corner, setup at the slow and typical corners, hold at the fast.
set channel_model_output_path {ss latest tt latest ff earliest}

# Corners at which the model session also writes the top's flow view, whose arcs take the room
# above the port budgets (psr_channel_model.tcl). The fast view stays plain: later clock-to-output
# arcs there would make the top's hold repair optimistic.
set channel_model_budget_corners {ss}

# Corners at which the model session also writes the top's min view (min/), whose clock-to-output
# arcs are the earliest path floored at the outputs' hold requirements against the min budgets, for
# the top's hold repair (psr_channel_model.tcl).
set channel_model_min_corners {ss ff}

# Data inputs: every input port but the clock and the supplies.
proc channel_model_slew_inputs {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name in {clk VDD VSS}} { continue }
    lappend inputs $port
  }
  return $inputs
}

proc channel_model_outputs {} {
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    lappend outputs $port
  }
  return $outputs
}
