# Router timing for the repair stages

# Time each gate input on its own arc
# By default the router lets a net that drives two pins of one gate switch
# both at once, which the sign-off's timer never does. The repairs then
# judge hold at such gates earlier than the sign-off and pad it for nothing.
set_joint_inputs 0
puts "layout: gate inputs timed on their own arcs"
