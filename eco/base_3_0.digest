# base digest of 6_final.def, written by checks/base_digest.py
# cells: master, place and orientation of every component, fill, taps and macros included
# shapes: wires, pins and fill on M5, M6, M7 and the vias of V4, V5, V6, by their geometry alone
# views: the LEF files of the masters in use and the technology, and the GDS libraries
cells 5a5afb4d8ce8b0cbd70661260e4ff8777b8c705cb63c50760fc18de612180408
shapes de40fae4c8e18a10d96881a72a6f55b9909a6594f916c38bd6c36c5559eda864
views 438be3f42550f8eaf834a6cae6fccbf23e529faf1116cfa3a36f2b0ebcefd6c3
count cells 102428
count M5 pins 143
count M5 wires 34770
count M6 wires 9349
count M7 pins 516
count M7 wires 2777
count V4 vias 40441
count V5 vias 13627
count V6 vias 5215
count view files 10
