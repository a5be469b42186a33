# The final report's drop analysis takes the power of a 20% toggle rate on every net. Activity
# propagated from the inputs counts the glitches of the dot-product trees as transitions of their
# registers, which gives single flops over 0.5 mW.
set_power_activity -global -activity 0.2
