# spare cells of build/layout/6_final.def by cluster, free of total by type, centres in um
cluster         role             x        y    inv    buf   nand    nor    aoi    oai   xnor    and     or   flop  tielo  tiehi   free  cells
spare_r0c0      lattice      13.14    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c1      lattice      38.14    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c2      lattice      63.14    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c3      lattice      88.14    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c4      lattice     113.14    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c5      lattice     138.15    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r0c6      lattice     163.15    11.27    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c0      lattice      13.14    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c1      lattice      38.14    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c2      lattice      63.14    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c3      lattice      88.14    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c4      lattice     113.14    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c5      lattice     138.15    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r1c6      lattice     163.15    36.11    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c0      lattice      13.14    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c1      lattice      38.14    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c2      lattice      63.14    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c3      lattice      88.14    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c4      lattice     113.14    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c5      lattice     138.15    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r2c6      lattice     163.15    61.22    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r3c0      lattice      13.14    86.33    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r3c1      lattice      27.12    86.06    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r3c5      lattice     142.63    86.33    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r3c6      lattice     163.15    86.33    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r4c0      lattice      10.14   111.17    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r4c5      lattice     142.63   111.17    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_r4c6      lattice     163.15   111.17    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_builder   unit         65.38    55.82    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_output    unit        139.96    40.70    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_regport   unit        156.00   100.64    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
spare_walker    unit         67.22    70.13    2/2    2/2    2/2    2/2    1/1    1/1    1/1    1/1    1/1    1/1    1/1    1/1     16     16
32 clusters                         64/64  64/64  64/64  64/64  32/32  32/32  32/32  32/32  32/32  32/32  32/32  32/32    512    512
