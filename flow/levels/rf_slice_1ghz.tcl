# Lane slice, 1 GHz grade: settings read over the 900 MHz ones

# Outline
# The grade keeps release 1.0's outline, and with it the top's floorplan. Its synthesized area alone
# would ask for a slice one width step narrower.
set slice_outline {158.544 64.800}
