# The window opens at the clock edge itself, before the clock has reached the registers.
set window_start 0.0
