# Top level, 1 GHz grade: settings read over the 900 MHz ones

# ECO on the routed top
# Sign-off's own hold figure already carries the 5% derates and the 8 ps uncertainty, and on the
# release layouts the ECO's timing read FF hold within 0.1 ps of sign-off's and flat timing read
# it 0.9 ps worse. The ECO therefore keeps 3 ps in hand instead of 10 ps.
set eco_hold_margin 3
