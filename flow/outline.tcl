# FROZEN OUTLINE
# Fixed at RTL freeze from the first synthesis's cell area at 46% starting
# utilization, the bank row and the placement grid. Every build places this
# outline, whatever its own cell area, and the layout check compares the
# die, the notch and every signal pin with it and with the released LEF.
set frozen_die_width 289.170
set frozen_die_height 216.810
set frozen_notch_width 101.196
set frozen_notch_height 86.670
set frozen_core_margin 2.16
set frozen_pins_lef views/hortator.lef
