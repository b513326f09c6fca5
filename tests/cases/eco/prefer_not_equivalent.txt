# bad input for eco/patch_netlist.py --prefer: _04593_ carries another function than the mclk reset
event_queue.reset _04593_
