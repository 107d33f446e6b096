# base digest of 6_final.def, written by checks/base_digest.py
# cells: master, place and orientation of every component, fill, taps and macros included
# shapes: wires, pins and fill on M5, M6, M7 and the vias of V4, V5, V6, by their geometry alone
# views: the LEF files of the masters in use and the technology, and the GDS libraries
cells bd5ad5bb1b18bea0f72a242c0c7b302d2b3702eb6bc4f4d00d7a60603cd440de
shapes 07eac13920bb3ce3efd5eb635ed5d41eefdfb0b635cf70a75efde0c289c8b043
views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3
count cells 99864
count M5 pins 143
count M5 wires 35184
count M6 wires 9398
count M7 pins 516
count M7 wires 2915
count V4 vias 40876
count V5 vias 13595
count V6 vias 5295
count view files 10
