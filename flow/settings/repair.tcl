# repair behind the clock tree, both corners loaded
set tree_setup_margin 0.05
set hold_margin 0.1
