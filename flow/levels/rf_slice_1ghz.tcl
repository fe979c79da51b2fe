# Lane slice, 1 GHz grade: settings read over the 900 MHz ones
