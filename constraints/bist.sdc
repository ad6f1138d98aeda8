# BIST is started by register write with the chip in its functional setup, so the mode has the
# same pins, clocks and exceptions as functional mode.
source constraints/func.sdc
