# bad input for eco/patch_netlist.py --prefer: the patch takes no connection to _02484_
_02484_ _02484_
