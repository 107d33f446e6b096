# Written by flow/bump_lattice.py from the power grid of the floorplan; rerun 'make sources' after the grid
# or the die changes. Bumps of 16 um on M7, in rows 50 um apart,
# VDD and VSS alternating every 25 um along a row and shifted by one place from row
# to row. A VDD bump lies at (22.5, 15) um from the block's origin.
# Die 168.885 x 112.590 um: 12 VDD and 12 VSS pads over it.
# Sign-off feeds a point over a square as wide as the wire under it, so one point on one bar
# would leave the rest of the pad unfed. Each pad has a point on every one of its bars instead.

[power.sources]
VDD = [
  ["M7", 1.875, 65.000],
  ["M7", 2.500, 65.000],
  ["M7", 3.125, 65.000],
  ["M7", 3.750, 65.000],
  ["M7", 4.375, 65.000],
  ["M7", 5.000, 65.000],
  ["M7", 15.000, 15.000],
  ["M7", 15.000, 109.255],
  ["M7", 15.625, 15.000],
  ["M7", 15.625, 109.255],
  ["M7", 16.250, 15.000],
  ["M7", 16.250, 109.255],
  ["M7", 16.875, 15.000],
  ["M7", 16.875, 109.255],
  ["M7", 17.500, 15.000],
  ["M7", 17.500, 109.255],
  ["M7", 18.125, 15.000],
  ["M7", 18.125, 109.255],
  ["M7", 18.750, 15.000],
  ["M7", 18.750, 109.255],
  ["M7", 19.375, 15.000],
  ["M7", 19.375, 109.255],
  ["M7", 20.000, 15.000],
  ["M7", 20.000, 109.255],
  ["M7", 20.625, 15.000],
  ["M7", 20.625, 109.255],
  ["M7", 21.250, 15.000],
  ["M7", 21.250, 109.255],
  ["M7", 21.875, 15.000],
  ["M7", 21.875, 109.255],
  ["M7", 22.500, 15.000],
  ["M7", 22.500, 109.255],
  ["M7", 23.125, 15.000],
  ["M7", 23.125, 109.255],
  ["M7", 23.750, 15.000],
  ["M7", 23.750, 109.255],
  ["M7", 24.375, 15.000],
  ["M7", 24.375, 109.255],
  ["M7", 25.000, 15.000],
  ["M7", 25.000, 109.255],
  ["M7", 25.625, 15.000],
  ["M7", 25.625, 109.255],
  ["M7", 26.250, 15.000],
  ["M7", 26.250, 109.255],
  ["M7", 26.875, 15.000],
  ["M7", 26.875, 109.255],
  ["M7", 27.500, 15.000],
  ["M7", 27.500, 109.255],
  ["M7", 28.125, 15.000],
  ["M7", 28.125, 109.255],
  ["M7", 28.750, 15.000],
  ["M7", 28.750, 109.255],
  ["M7", 29.375, 15.000],
  ["M7", 29.375, 109.255],
  ["M7", 30.000, 15.000],
  ["M7", 30.000, 109.255],
  ["M7", 40.000, 65.000],
  ["M7", 40.625, 65.000],
  ["M7", 41.250, 65.000],
  ["M7", 41.875, 65.000],
  ["M7", 42.500, 65.000],
  ["M7", 43.125, 65.000],
  ["M7", 43.750, 65.000],
  ["M7", 44.375, 65.000],
  ["M7", 45.000, 65.000],
  ["M7", 45.625, 65.000],
  ["M7", 46.250, 65.000],
  ["M7", 46.875, 65.000],
  ["M7", 47.500, 65.000],
  ["M7", 48.125, 65.000],
  ["M7", 48.750, 65.000],
  ["M7", 49.375, 65.000],
  ["M7", 50.000, 65.000],
  ["M7", 50.625, 65.000],
  ["M7", 51.250, 65.000],
  ["M7", 51.875, 65.000],
  ["M7", 52.500, 65.000],
  ["M7", 53.125, 65.000],
  ["M7", 53.750, 65.000],
  ["M7", 54.375, 65.000],
  ["M7", 55.000, 65.000],
  ["M7", 65.000, 15.000],
  ["M7", 65.000, 109.255],
  ["M7", 65.625, 15.000],
  ["M7", 65.625, 109.255],
  ["M7", 66.250, 15.000],
  ["M7", 66.250, 109.255],
  ["M7", 66.875, 15.000],
  ["M7", 66.875, 109.255],
  ["M7", 67.500, 15.000],
  ["M7", 67.500, 109.255],
  ["M7", 68.125, 15.000],
  ["M7", 68.125, 109.255],
  ["M7", 68.750, 15.000],
  ["M7", 68.750, 109.255],
  ["M7", 69.375, 15.000],
  ["M7", 69.375, 109.255],
  ["M7", 70.000, 15.000],
  ["M7", 70.000, 109.255],
  ["M7", 70.625, 15.000],
  ["M7", 70.625, 109.255],
  ["M7", 71.250, 15.000],
  ["M7", 71.250, 109.255],
  ["M7", 71.875, 15.000],
  ["M7", 71.875, 109.255],
  ["M7", 72.500, 15.000],
  ["M7", 72.500, 109.255],
  ["M7", 73.125, 15.000],
  ["M7", 73.125, 109.255],
  ["M7", 73.750, 15.000],
  ["M7", 73.750, 109.255],
  ["M7", 74.375, 15.000],
  ["M7", 74.375, 109.255],
  ["M7", 75.000, 15.000],
  ["M7", 75.000, 109.255],
  ["M7", 75.625, 15.000],
  ["M7", 75.625, 109.255],
  ["M7", 76.250, 15.000],
  ["M7", 76.250, 109.255],
  ["M7", 76.875, 15.000],
  ["M7", 76.875, 109.255],
  ["M7", 77.500, 15.000],
  ["M7", 77.500, 109.255],
  ["M7", 78.125, 15.000],
  ["M7", 78.125, 109.255],
  ["M7", 78.750, 15.000],
  ["M7", 78.750, 109.255],
  ["M7", 79.375, 15.000],
  ["M7", 79.375, 109.255],
  ["M7", 80.000, 15.000],
  ["M7", 80.000, 109.255],
  ["M7", 90.000, 65.000],
  ["M7", 90.625, 65.000],
  ["M7", 91.250, 65.000],
  ["M7", 91.875, 65.000],
  ["M7", 92.500, 65.000],
  ["M7", 93.125, 65.000],
  ["M7", 93.750, 65.000],
  ["M7", 94.375, 65.000],
  ["M7", 95.000, 65.000],
  ["M7", 95.625, 65.000],
  ["M7", 96.250, 65.000],
  ["M7", 96.875, 65.000],
  ["M7", 97.500, 65.000],
  ["M7", 98.125, 65.000],
  ["M7", 98.750, 65.000],
  ["M7", 99.375, 65.000],
  ["M7", 100.000, 65.000],
  ["M7", 100.625, 65.000],
  ["M7", 101.250, 65.000],
  ["M7", 101.875, 65.000],
  ["M7", 102.500, 65.000],
  ["M7", 103.125, 65.000],
  ["M7", 103.750, 65.000],
  ["M7", 104.375, 65.000],
  ["M7", 105.000, 65.000],
  ["M7", 115.000, 15.000],
  ["M7", 115.000, 109.255],
  ["M7", 115.625, 15.000],
  ["M7", 115.625, 109.255],
  ["M7", 116.250, 15.000],
  ["M7", 116.250, 109.255],
  ["M7", 116.875, 15.000],
  ["M7", 116.875, 109.255],
  ["M7", 117.500, 15.000],
  ["M7", 117.500, 109.255],
  ["M7", 118.125, 15.000],
  ["M7", 118.125, 109.255],
  ["M7", 118.750, 15.000],
  ["M7", 118.750, 109.255],
  ["M7", 119.375, 15.000],
  ["M7", 119.375, 109.255],
  ["M7", 120.000, 15.000],
  ["M7", 120.000, 109.255],
  ["M7", 120.625, 15.000],
  ["M7", 120.625, 109.255],
  ["M7", 121.250, 15.000],
  ["M7", 121.250, 109.255],
  ["M7", 121.875, 15.000],
  ["M7", 121.875, 109.255],
  ["M7", 122.500, 15.000],
  ["M7", 122.500, 109.255],
  ["M7", 123.125, 15.000],
  ["M7", 123.125, 109.255],
  ["M7", 123.750, 15.000],
  ["M7", 123.750, 109.255],
  ["M7", 124.375, 15.000],
  ["M7", 124.375, 109.255],
  ["M7", 125.000, 15.000],
  ["M7", 125.000, 109.255],
  ["M7", 125.625, 15.000],
  ["M7", 125.625, 109.255],
  ["M7", 126.250, 15.000],
  ["M7", 126.250, 109.255],
  ["M7", 126.875, 15.000],
  ["M7", 126.875, 109.255],
  ["M7", 127.500, 15.000],
  ["M7", 127.500, 109.255],
  ["M7", 128.125, 15.000],
  ["M7", 128.125, 109.255],
  ["M7", 128.750, 15.000],
  ["M7", 128.750, 109.255],
  ["M7", 129.375, 15.000],
  ["M7", 129.375, 109.255],
  ["M7", 130.000, 15.000],
  ["M7", 130.000, 109.255],
  ["M7", 140.000, 65.000],
  ["M7", 140.625, 65.000],
  ["M7", 141.250, 65.000],
  ["M7", 141.875, 65.000],
  ["M7", 142.500, 65.000],
  ["M7", 143.125, 65.000],
  ["M7", 143.750, 65.000],
  ["M7", 144.375, 65.000],
  ["M7", 145.000, 65.000],
  ["M7", 145.625, 65.000],
  ["M7", 146.250, 65.000],
  ["M7", 146.875, 65.000],
  ["M7", 147.500, 65.000],
  ["M7", 148.125, 65.000],
  ["M7", 148.750, 65.000],
  ["M7", 149.375, 65.000],
  ["M7", 150.000, 65.000],
  ["M7", 150.625, 65.000],
  ["M7", 151.250, 65.000],
  ["M7", 151.875, 65.000],
  ["M7", 152.500, 65.000],
  ["M7", 153.125, 65.000],
  ["M7", 153.750, 65.000],
  ["M7", 154.375, 65.000],
  ["M7", 155.000, 65.000],
  ["M7", 165.000, 15.000],
  ["M7", 165.000, 109.255],
  ["M7", 165.625, 15.000],
  ["M7", 165.625, 109.255],
  ["M7", 166.250, 15.000],
  ["M7", 166.250, 109.255],
  ["M7", 166.875, 15.000],
  ["M7", 166.875, 109.255],
  ["M7", 167.500, 15.000],
  ["M7", 167.500, 109.255],
]
VSS = [
  ["M7", 1.875, 15.000],
  ["M7", 1.875, 109.255],
  ["M7", 2.500, 15.000],
  ["M7", 2.500, 109.255],
  ["M7", 3.125, 15.000],
  ["M7", 3.125, 109.255],
  ["M7", 3.750, 15.000],
  ["M7", 3.750, 109.255],
  ["M7", 4.375, 15.000],
  ["M7", 4.375, 109.255],
  ["M7", 5.000, 15.000],
  ["M7", 5.000, 109.255],
  ["M7", 15.000, 65.000],
  ["M7", 15.625, 65.000],
  ["M7", 16.250, 65.000],
  ["M7", 16.875, 65.000],
  ["M7", 17.500, 65.000],
  ["M7", 18.125, 65.000],
  ["M7", 18.750, 65.000],
  ["M7", 19.375, 65.000],
  ["M7", 20.000, 65.000],
  ["M7", 20.625, 65.000],
  ["M7", 21.250, 65.000],
  ["M7", 21.875, 65.000],
  ["M7", 22.500, 65.000],
  ["M7", 23.125, 65.000],
  ["M7", 23.750, 65.000],
  ["M7", 24.375, 65.000],
  ["M7", 25.000, 65.000],
  ["M7", 25.625, 65.000],
  ["M7", 26.250, 65.000],
  ["M7", 26.875, 65.000],
  ["M7", 27.500, 65.000],
  ["M7", 28.125, 65.000],
  ["M7", 28.750, 65.000],
  ["M7", 29.375, 65.000],
  ["M7", 30.000, 65.000],
  ["M7", 40.000, 15.000],
  ["M7", 40.000, 109.255],
  ["M7", 40.625, 15.000],
  ["M7", 40.625, 109.255],
  ["M7", 41.250, 15.000],
  ["M7", 41.250, 109.255],
  ["M7", 41.875, 15.000],
  ["M7", 41.875, 109.255],
  ["M7", 42.500, 15.000],
  ["M7", 42.500, 109.255],
  ["M7", 43.125, 15.000],
  ["M7", 43.125, 109.255],
  ["M7", 43.750, 15.000],
  ["M7", 43.750, 109.255],
  ["M7", 44.375, 15.000],
  ["M7", 44.375, 109.255],
  ["M7", 45.000, 15.000],
  ["M7", 45.000, 109.255],
  ["M7", 45.625, 15.000],
  ["M7", 45.625, 109.255],
  ["M7", 46.250, 15.000],
  ["M7", 46.250, 109.255],
  ["M7", 46.875, 15.000],
  ["M7", 46.875, 109.255],
  ["M7", 47.500, 15.000],
  ["M7", 47.500, 109.255],
  ["M7", 48.125, 15.000],
  ["M7", 48.125, 109.255],
  ["M7", 48.750, 15.000],
  ["M7", 48.750, 109.255],
  ["M7", 49.375, 15.000],
  ["M7", 49.375, 109.255],
  ["M7", 50.000, 15.000],
  ["M7", 50.000, 109.255],
  ["M7", 50.625, 15.000],
  ["M7", 50.625, 109.255],
  ["M7", 51.250, 15.000],
  ["M7", 51.250, 109.255],
  ["M7", 51.875, 15.000],
  ["M7", 51.875, 109.255],
  ["M7", 52.500, 15.000],
  ["M7", 52.500, 109.255],
  ["M7", 53.125, 15.000],
  ["M7", 53.125, 109.255],
  ["M7", 53.750, 15.000],
  ["M7", 53.750, 109.255],
  ["M7", 54.375, 15.000],
  ["M7", 54.375, 109.255],
  ["M7", 55.000, 15.000],
  ["M7", 55.000, 109.255],
  ["M7", 65.000, 65.000],
  ["M7", 65.625, 65.000],
  ["M7", 66.250, 65.000],
  ["M7", 66.875, 65.000],
  ["M7", 67.500, 65.000],
  ["M7", 68.125, 65.000],
  ["M7", 68.750, 65.000],
  ["M7", 69.375, 65.000],
  ["M7", 70.000, 65.000],
  ["M7", 70.625, 65.000],
  ["M7", 71.250, 65.000],
  ["M7", 71.875, 65.000],
  ["M7", 72.500, 65.000],
  ["M7", 73.125, 65.000],
  ["M7", 73.750, 65.000],
  ["M7", 74.375, 65.000],
  ["M7", 75.000, 65.000],
  ["M7", 75.625, 65.000],
  ["M7", 76.250, 65.000],
  ["M7", 76.875, 65.000],
  ["M7", 77.500, 65.000],
  ["M7", 78.125, 65.000],
  ["M7", 78.750, 65.000],
  ["M7", 79.375, 65.000],
  ["M7", 80.000, 65.000],
  ["M7", 90.000, 15.000],
  ["M7", 90.000, 109.255],
  ["M7", 90.625, 15.000],
  ["M7", 90.625, 109.255],
  ["M7", 91.250, 15.000],
  ["M7", 91.250, 109.255],
  ["M7", 91.875, 15.000],
  ["M7", 91.875, 109.255],
  ["M7", 92.500, 15.000],
  ["M7", 92.500, 109.255],
  ["M7", 93.125, 15.000],
  ["M7", 93.125, 109.255],
  ["M7", 93.750, 15.000],
  ["M7", 93.750, 109.255],
  ["M7", 94.375, 15.000],
  ["M7", 94.375, 109.255],
  ["M7", 95.000, 15.000],
  ["M7", 95.000, 109.255],
  ["M7", 95.625, 15.000],
  ["M7", 95.625, 109.255],
  ["M7", 96.250, 15.000],
  ["M7", 96.250, 109.255],
  ["M7", 96.875, 15.000],
  ["M7", 96.875, 109.255],
  ["M7", 97.500, 15.000],
  ["M7", 97.500, 109.255],
  ["M7", 98.125, 15.000],
  ["M7", 98.125, 109.255],
  ["M7", 98.750, 15.000],
  ["M7", 98.750, 109.255],
  ["M7", 99.375, 15.000],
  ["M7", 99.375, 109.255],
  ["M7", 100.000, 15.000],
  ["M7", 100.000, 109.255],
  ["M7", 100.625, 15.000],
  ["M7", 100.625, 109.255],
  ["M7", 101.250, 15.000],
  ["M7", 101.250, 109.255],
  ["M7", 101.875, 15.000],
  ["M7", 101.875, 109.255],
  ["M7", 102.500, 15.000],
  ["M7", 102.500, 109.255],
  ["M7", 103.125, 15.000],
  ["M7", 103.125, 109.255],
  ["M7", 103.750, 15.000],
  ["M7", 103.750, 109.255],
  ["M7", 104.375, 15.000],
  ["M7", 104.375, 109.255],
  ["M7", 105.000, 15.000],
  ["M7", 105.000, 109.255],
  ["M7", 115.000, 65.000],
  ["M7", 115.625, 65.000],
  ["M7", 116.250, 65.000],
  ["M7", 116.875, 65.000],
  ["M7", 117.500, 65.000],
  ["M7", 118.125, 65.000],
  ["M7", 118.750, 65.000],
  ["M7", 119.375, 65.000],
  ["M7", 120.000, 65.000],
  ["M7", 120.625, 65.000],
  ["M7", 121.250, 65.000],
  ["M7", 121.875, 65.000],
  ["M7", 122.500, 65.000],
  ["M7", 123.125, 65.000],
  ["M7", 123.750, 65.000],
  ["M7", 124.375, 65.000],
  ["M7", 125.000, 65.000],
  ["M7", 125.625, 65.000],
  ["M7", 126.250, 65.000],
  ["M7", 126.875, 65.000],
  ["M7", 127.500, 65.000],
  ["M7", 128.125, 65.000],
  ["M7", 128.750, 65.000],
  ["M7", 129.375, 65.000],
  ["M7", 130.000, 65.000],
  ["M7", 140.000, 15.000],
  ["M7", 140.000, 109.255],
  ["M7", 140.625, 15.000],
  ["M7", 140.625, 109.255],
  ["M7", 141.250, 15.000],
  ["M7", 141.250, 109.255],
  ["M7", 141.875, 15.000],
  ["M7", 141.875, 109.255],
  ["M7", 142.500, 15.000],
  ["M7", 142.500, 109.255],
  ["M7", 143.125, 15.000],
  ["M7", 143.125, 109.255],
  ["M7", 143.750, 15.000],
  ["M7", 143.750, 109.255],
  ["M7", 144.375, 15.000],
  ["M7", 144.375, 109.255],
  ["M7", 145.000, 15.000],
  ["M7", 145.000, 109.255],
  ["M7", 145.625, 15.000],
  ["M7", 145.625, 109.255],
  ["M7", 146.250, 15.000],
  ["M7", 146.250, 109.255],
  ["M7", 146.875, 15.000],
  ["M7", 146.875, 109.255],
  ["M7", 147.500, 15.000],
  ["M7", 147.500, 109.255],
  ["M7", 148.125, 15.000],
  ["M7", 148.125, 109.255],
  ["M7", 148.750, 15.000],
  ["M7", 148.750, 109.255],
  ["M7", 149.375, 15.000],
  ["M7", 149.375, 109.255],
  ["M7", 150.000, 15.000],
  ["M7", 150.000, 109.255],
  ["M7", 150.625, 15.000],
  ["M7", 150.625, 109.255],
  ["M7", 151.250, 15.000],
  ["M7", 151.250, 109.255],
  ["M7", 151.875, 15.000],
  ["M7", 151.875, 109.255],
  ["M7", 152.500, 15.000],
  ["M7", 152.500, 109.255],
  ["M7", 153.125, 15.000],
  ["M7", 153.125, 109.255],
  ["M7", 153.750, 15.000],
  ["M7", 153.750, 109.255],
  ["M7", 154.375, 15.000],
  ["M7", 154.375, 109.255],
  ["M7", 155.000, 15.000],
  ["M7", 155.000, 109.255],
  ["M7", 165.000, 65.000],
  ["M7", 165.625, 65.000],
  ["M7", 166.250, 65.000],
  ["M7", 166.875, 65.000],
  ["M7", 167.500, 65.000],
]
