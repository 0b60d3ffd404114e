# Router timing for the views

# Time each gate input on its own arc
# By default the router lets a net that drives two pins of one gate switch
# both at once, which the sign-off's timer never does, and the release 1.2
# model read hwdata[15] hold 14.55 ps under the block's because of it.
set_joint_inputs 0
puts "views: gate inputs timed on their own arcs"
