# Signals let onto the supply layer, which the check must refuse
set signal_layers Metal2-TopMetal1
