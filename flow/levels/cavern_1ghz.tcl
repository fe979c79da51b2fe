# Top level, 1 GHz grade: settings read over the 900 MHz ones

# ECO on the routed top
# Sign-off's own hold figure already carries the 5% derates and the 8 ps uncertainty, and on the
# release layouts the ECO's timing read FF hold within 0.1 ps of sign-off's and flat timing read
# it 0.9 ps worse. The ECO therefore keeps 3 ps in hand instead of 10 ps.
set eco_hold_margin 3

# Clock tree
# Every branch starts beside the root, so that both halves of the H-tree carry the same load. The
# head's branch is the longest way to any register and sets the insertion delay, so the trunk
# takes super-low-threshold buffers.
set clock_branch_feed root
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL

# One buffer family for the gated and the ungated trees, so that both gain alike from SS to FF
set clock_tree_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
  lappend clock_tree_buffers BUFx${size}_ASAP7_75t_SL
}

# Delay cells of about 15 ps at SS and 9 ps at FF in a chain. Their SS delay is 1.65 times their
# FF delay, within the 1.5 to 1.7 of the trunk and the slice's tree, where the regular-threshold
# BUFx2 has twice its FF delay.
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_steps {ss 15.0 ff 9.0}
