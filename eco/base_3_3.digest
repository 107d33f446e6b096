# base digest of 6_final.def, written by checks/base_digest.py
# cells: master, place and orientation of every component, fill, taps and macros included
# shapes: wires, pins and fill on M5, M6, M7 and the vias of V4, V5, V6, by their geometry alone
# views: the LEF files of the masters in use and the technology, and the GDS libraries
cells b63790d51abb7bb5682b24a30ed921309917fbfd223686052616fe03c20bb47c
shapes 5b77c50a6a728aedb8812c7ec134935cfa3d6f42184b481cde53e231e73136d4
views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3
count cells 100695
count M5 pins 143
count M5 wires 36294
count M6 wires 10133
count M7 pins 516
count M7 wires 3033
count V4 vias 41377
count V5 vias 14257
count V6 vias 5644
count view files 10
