# base digest of 6_final.def, written by checks/base_digest.py
# cells: master, place and orientation of every component, fill, taps and macros included
# shapes: wires, pins and fill on M5, M6, M7 and the vias of V4, V5, V6, by their geometry alone
# views: the LEF files of the masters in use and the technology, and the GDS libraries
cells 0e0be9645086317d5c0295b5e48a09cb8e1c2768182d2cd94c8e2132ad21ed43
shapes 9bfa8a4d80032959fb2386aaf74e96af1a060f67203270a3021c94e049640691
views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3
count cells 100917
count M5 pins 143
count M5 wires 36802
count M6 wires 10291
count M7 pins 516
count M7 wires 3036
count V4 vias 41143
count V5 vias 14669
count V6 vias 5582
count view files 10
