# Written by flow/bump_lattice.py from the power grid of the floorplan; rerun 'make sources' after the grid
# or the die changes. Bumps of 16 um on M7, in rows 50 um apart,
# VDD and VSS alternating every 25 um along a row and shifted by one place from row
# to row. A VDD bump lies at (22.5, 15) um from the block's origin.
# Die 168.480 x 112.320 um: 12 VDD and 12 VSS pads over it.

[power.sources]
VDD = [
  ["M7", 3.125, 65.000],
  ["M7", 15.625, 15.000],
  ["M7", 15.625, 111.249],
  ["M7", 18.125, 15.000],
  ["M7", 18.125, 111.249],
  ["M7", 20.625, 15.000],
  ["M7", 20.625, 111.249],
  ["M7", 23.125, 15.000],
  ["M7", 23.125, 111.249],
  ["M7", 25.625, 15.000],
  ["M7", 25.625, 111.249],
  ["M7", 28.125, 15.000],
  ["M7", 28.125, 111.249],
  ["M7", 40.625, 65.000],
  ["M7", 43.125, 65.000],
  ["M7", 45.625, 65.000],
  ["M7", 48.125, 65.000],
  ["M7", 50.625, 65.000],
  ["M7", 53.125, 65.000],
  ["M7", 65.625, 15.000],
  ["M7", 65.625, 111.249],
  ["M7", 68.125, 15.000],
  ["M7", 68.125, 111.249],
  ["M7", 70.625, 15.000],
  ["M7", 70.625, 111.249],
  ["M7", 73.125, 15.000],
  ["M7", 73.125, 111.249],
  ["M7", 75.625, 15.000],
  ["M7", 75.625, 111.249],
  ["M7", 78.125, 15.000],
  ["M7", 78.125, 111.249],
  ["M7", 90.625, 65.000],
  ["M7", 93.125, 65.000],
  ["M7", 95.625, 65.000],
  ["M7", 98.125, 65.000],
  ["M7", 100.625, 65.000],
  ["M7", 103.125, 65.000],
  ["M7", 115.625, 15.000],
  ["M7", 115.625, 111.249],
  ["M7", 118.125, 15.000],
  ["M7", 118.125, 111.249],
  ["M7", 120.625, 15.000],
  ["M7", 120.625, 111.249],
  ["M7", 123.125, 15.000],
  ["M7", 123.125, 111.249],
  ["M7", 125.625, 15.000],
  ["M7", 125.625, 111.249],
  ["M7", 128.125, 15.000],
  ["M7", 128.125, 111.249],
  ["M7", 140.625, 65.000],
  ["M7", 143.125, 65.000],
  ["M7", 145.625, 65.000],
  ["M7", 148.125, 65.000],
  ["M7", 150.625, 65.000],
  ["M7", 153.125, 65.000],
  ["M7", 165.625, 15.000],
  ["M7", 165.625, 111.249],
]
VSS = [
  ["M7", 1.875, 15.000],
  ["M7", 1.875, 111.249],
  ["M7", 4.375, 15.000],
  ["M7", 4.375, 111.249],
  ["M7", 16.875, 65.000],
  ["M7", 19.375, 65.000],
  ["M7", 21.875, 65.000],
  ["M7", 24.375, 65.000],
  ["M7", 26.875, 65.000],
  ["M7", 29.375, 65.000],
  ["M7", 41.875, 15.000],
  ["M7", 41.875, 111.249],
  ["M7", 44.375, 15.000],
  ["M7", 44.375, 111.249],
  ["M7", 46.875, 15.000],
  ["M7", 46.875, 111.249],
  ["M7", 49.375, 15.000],
  ["M7", 49.375, 111.249],
  ["M7", 51.875, 15.000],
  ["M7", 51.875, 111.249],
  ["M7", 54.375, 15.000],
  ["M7", 54.375, 111.249],
  ["M7", 66.875, 65.000],
  ["M7", 69.375, 65.000],
  ["M7", 71.875, 65.000],
  ["M7", 74.375, 65.000],
  ["M7", 76.875, 65.000],
  ["M7", 79.375, 65.000],
  ["M7", 91.875, 15.000],
  ["M7", 91.875, 111.249],
  ["M7", 94.375, 15.000],
  ["M7", 94.375, 111.249],
  ["M7", 96.875, 15.000],
  ["M7", 96.875, 111.249],
  ["M7", 99.375, 15.000],
  ["M7", 99.375, 111.249],
  ["M7", 101.875, 15.000],
  ["M7", 101.875, 111.249],
  ["M7", 104.375, 15.000],
  ["M7", 104.375, 111.249],
  ["M7", 116.875, 65.000],
  ["M7", 119.375, 65.000],
  ["M7", 121.875, 65.000],
  ["M7", 124.375, 65.000],
  ["M7", 126.875, 65.000],
  ["M7", 129.375, 65.000],
  ["M7", 141.875, 15.000],
  ["M7", 141.875, 111.249],
  ["M7", 144.375, 15.000],
  ["M7", 144.375, 111.249],
  ["M7", 146.875, 15.000],
  ["M7", 146.875, 111.249],
  ["M7", 149.375, 15.000],
  ["M7", 149.375, 111.249],
  ["M7", 151.875, 15.000],
  ["M7", 151.875, 111.249],
  ["M7", 154.375, 15.000],
  ["M7", 154.375, 111.249],
  ["M7", 166.875, 65.000],
]
