# The layout tool's repair also buffers nets that switching neighbours could disturb, which no limit of
# the libraries or the constraints asks for. On the routed top it added 3,754 cells where slew needed
# 10, and their wires did not route cleanly, so that part is turned off.
set_signoff_parts -noise_cures 0
