# base digest of 6_final.def, written by checks/base_digest.py
# cells: master, place and orientation of every component, fill, taps and macros included
# shapes: wires, pins and fill on M5, M6, M7 and the vias of V4, V5, V6, by their geometry alone
# views: the LEF files of the masters in use and the technology, and the GDS libraries
cells 7bb5e341a298e088626865a18e313e5951fabaab36b6f00fc48cf22ed3a0a22b
shapes e366f3be70e2270a4bb4efdddf64713f7e1d6ca75dc2a8e8c7addd540cb8b3cf
views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3
count cells 100205
count M5 pins 143
count M5 wires 37854
count M6 wires 10700
count M7 pins 516
count M7 wires 3282
count V4 vias 41902
count V5 vias 14950
count V6 vias 5941
count view files 10
