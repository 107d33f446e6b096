# Written by flow/bump_lattice.py from the power grid of the floorplan; rerun 'make sources' after the grid
# or the die changes. Bumps of 16 um on M7, in rows 50 um apart,
# VDD and VSS alternating every 25 um along a row and shifted by one place from row
# to row. A VDD bump lies at (22.5, 19.86) um from the block's origin.
# Die 176.175 x 117.450 um: 12 VDD and 12 VSS pads over it.
# Sign-off feeds a point over a square as wide as the wire under it, so one point on one bar
# would leave the rest of the pad unfed. Each pad has a point on every one of its bars instead.

[power.sources]
VDD = [
  ["M7", 1.875, 69.860],
  ["M7", 2.500, 69.860],
  ["M7", 3.125, 69.860],
  ["M7", 3.750, 69.860],
  ["M7", 4.375, 69.860],
  ["M7", 5.000, 69.860],
  ["M7", 15.000, 19.860],
  ["M7", 15.000, 114.115],
  ["M7", 15.625, 19.860],
  ["M7", 15.625, 114.115],
  ["M7", 16.250, 19.860],
  ["M7", 16.250, 114.115],
  ["M7", 16.875, 19.860],
  ["M7", 16.875, 114.115],
  ["M7", 17.500, 19.860],
  ["M7", 17.500, 114.115],
  ["M7", 18.125, 19.860],
  ["M7", 18.125, 114.115],
  ["M7", 18.750, 19.860],
  ["M7", 18.750, 114.115],
  ["M7", 19.375, 19.860],
  ["M7", 19.375, 114.115],
  ["M7", 20.000, 19.860],
  ["M7", 20.000, 114.115],
  ["M7", 20.625, 19.860],
  ["M7", 20.625, 114.115],
  ["M7", 21.250, 19.860],
  ["M7", 21.250, 114.115],
  ["M7", 21.875, 19.860],
  ["M7", 21.875, 114.115],
  ["M7", 22.500, 19.860],
  ["M7", 22.500, 114.115],
  ["M7", 23.125, 19.860],
  ["M7", 23.125, 114.115],
  ["M7", 23.750, 19.860],
  ["M7", 23.750, 114.115],
  ["M7", 24.375, 19.860],
  ["M7", 24.375, 114.115],
  ["M7", 25.000, 19.860],
  ["M7", 25.000, 114.115],
  ["M7", 25.625, 19.860],
  ["M7", 25.625, 114.115],
  ["M7", 26.250, 19.860],
  ["M7", 26.250, 114.115],
  ["M7", 26.875, 19.860],
  ["M7", 26.875, 114.115],
  ["M7", 27.500, 19.860],
  ["M7", 27.500, 114.115],
  ["M7", 28.125, 19.860],
  ["M7", 28.125, 114.115],
  ["M7", 28.750, 19.860],
  ["M7", 28.750, 114.115],
  ["M7", 29.375, 19.860],
  ["M7", 29.375, 114.115],
  ["M7", 30.000, 19.860],
  ["M7", 30.000, 114.115],
  ["M7", 40.000, 69.860],
  ["M7", 40.625, 69.860],
  ["M7", 41.250, 69.860],
  ["M7", 41.875, 69.860],
  ["M7", 42.500, 69.860],
  ["M7", 43.125, 69.860],
  ["M7", 43.750, 69.860],
  ["M7", 44.375, 69.860],
  ["M7", 45.000, 69.860],
  ["M7", 45.625, 69.860],
  ["M7", 46.250, 69.860],
  ["M7", 46.875, 69.860],
  ["M7", 47.500, 69.860],
  ["M7", 48.125, 69.860],
  ["M7", 48.750, 69.860],
  ["M7", 49.375, 69.860],
  ["M7", 50.000, 69.860],
  ["M7", 50.625, 69.860],
  ["M7", 51.250, 69.860],
  ["M7", 51.875, 69.860],
  ["M7", 52.500, 69.860],
  ["M7", 53.125, 69.860],
  ["M7", 53.750, 69.860],
  ["M7", 54.375, 69.860],
  ["M7", 55.000, 69.860],
  ["M7", 65.000, 19.860],
  ["M7", 65.000, 114.115],
  ["M7", 65.625, 19.860],
  ["M7", 65.625, 114.115],
  ["M7", 66.250, 19.860],
  ["M7", 66.250, 114.115],
  ["M7", 66.875, 19.860],
  ["M7", 66.875, 114.115],
  ["M7", 67.500, 19.860],
  ["M7", 67.500, 114.115],
  ["M7", 68.125, 19.860],
  ["M7", 68.125, 114.115],
  ["M7", 68.750, 19.860],
  ["M7", 68.750, 114.115],
  ["M7", 69.375, 19.860],
  ["M7", 69.375, 114.115],
  ["M7", 70.000, 19.860],
  ["M7", 70.000, 114.115],
  ["M7", 70.625, 19.860],
  ["M7", 70.625, 114.115],
  ["M7", 71.250, 19.860],
  ["M7", 71.250, 114.115],
  ["M7", 71.875, 19.860],
  ["M7", 71.875, 114.115],
  ["M7", 72.500, 19.860],
  ["M7", 72.500, 114.115],
  ["M7", 73.125, 19.860],
  ["M7", 73.125, 114.115],
  ["M7", 73.750, 19.860],
  ["M7", 73.750, 114.115],
  ["M7", 74.375, 19.860],
  ["M7", 74.375, 114.115],
  ["M7", 75.000, 19.860],
  ["M7", 75.000, 114.115],
  ["M7", 75.625, 19.860],
  ["M7", 75.625, 114.115],
  ["M7", 76.250, 19.860],
  ["M7", 76.250, 114.115],
  ["M7", 76.875, 19.860],
  ["M7", 76.875, 114.115],
  ["M7", 77.500, 19.860],
  ["M7", 77.500, 114.115],
  ["M7", 78.125, 19.860],
  ["M7", 78.125, 114.115],
  ["M7", 78.750, 19.860],
  ["M7", 78.750, 114.115],
  ["M7", 79.375, 19.860],
  ["M7", 79.375, 114.115],
  ["M7", 80.000, 19.860],
  ["M7", 80.000, 114.115],
  ["M7", 90.000, 69.860],
  ["M7", 90.625, 69.860],
  ["M7", 91.250, 69.860],
  ["M7", 91.875, 69.860],
  ["M7", 92.500, 69.860],
  ["M7", 93.125, 69.860],
  ["M7", 93.750, 69.860],
  ["M7", 94.375, 69.860],
  ["M7", 95.000, 69.860],
  ["M7", 95.625, 69.860],
  ["M7", 96.250, 69.860],
  ["M7", 96.875, 69.860],
  ["M7", 97.500, 69.860],
  ["M7", 98.125, 69.860],
  ["M7", 98.750, 69.860],
  ["M7", 99.375, 69.860],
  ["M7", 100.000, 69.860],
  ["M7", 100.625, 69.860],
  ["M7", 101.250, 69.860],
  ["M7", 101.875, 69.860],
  ["M7", 102.500, 69.860],
  ["M7", 103.125, 69.860],
  ["M7", 103.750, 69.860],
  ["M7", 104.375, 69.860],
  ["M7", 105.000, 69.860],
  ["M7", 115.000, 19.860],
  ["M7", 115.000, 114.115],
  ["M7", 115.625, 19.860],
  ["M7", 115.625, 114.115],
  ["M7", 116.250, 19.860],
  ["M7", 116.250, 114.115],
  ["M7", 116.875, 19.860],
  ["M7", 116.875, 114.115],
  ["M7", 117.500, 19.860],
  ["M7", 117.500, 114.115],
  ["M7", 118.125, 19.860],
  ["M7", 118.125, 114.115],
  ["M7", 118.750, 19.860],
  ["M7", 118.750, 114.115],
  ["M7", 119.375, 19.860],
  ["M7", 119.375, 114.115],
  ["M7", 120.000, 19.860],
  ["M7", 120.000, 114.115],
  ["M7", 120.625, 19.860],
  ["M7", 120.625, 114.115],
  ["M7", 121.250, 19.860],
  ["M7", 121.250, 114.115],
  ["M7", 121.875, 19.860],
  ["M7", 121.875, 114.115],
  ["M7", 122.500, 19.860],
  ["M7", 122.500, 114.115],
  ["M7", 123.125, 19.860],
  ["M7", 123.125, 114.115],
  ["M7", 123.750, 19.860],
  ["M7", 123.750, 114.115],
  ["M7", 124.375, 19.860],
  ["M7", 124.375, 114.115],
  ["M7", 125.000, 19.860],
  ["M7", 125.000, 114.115],
  ["M7", 125.625, 19.860],
  ["M7", 125.625, 114.115],
  ["M7", 126.250, 19.860],
  ["M7", 126.250, 114.115],
  ["M7", 126.875, 19.860],
  ["M7", 126.875, 114.115],
  ["M7", 127.500, 19.860],
  ["M7", 127.500, 114.115],
  ["M7", 128.125, 19.860],
  ["M7", 128.125, 114.115],
  ["M7", 128.750, 19.860],
  ["M7", 128.750, 114.115],
  ["M7", 129.375, 19.860],
  ["M7", 129.375, 114.115],
  ["M7", 130.000, 19.860],
  ["M7", 130.000, 114.115],
  ["M7", 140.000, 69.860],
  ["M7", 140.625, 69.860],
  ["M7", 141.250, 69.860],
  ["M7", 141.875, 69.860],
  ["M7", 142.500, 69.860],
  ["M7", 143.125, 69.860],
  ["M7", 143.750, 69.860],
  ["M7", 144.375, 69.860],
  ["M7", 145.000, 69.860],
  ["M7", 145.625, 69.860],
  ["M7", 146.250, 69.860],
  ["M7", 146.875, 69.860],
  ["M7", 147.500, 69.860],
  ["M7", 148.125, 69.860],
  ["M7", 148.750, 69.860],
  ["M7", 149.375, 69.860],
  ["M7", 150.000, 69.860],
  ["M7", 150.625, 69.860],
  ["M7", 151.250, 69.860],
  ["M7", 151.875, 69.860],
  ["M7", 152.500, 69.860],
  ["M7", 153.125, 69.860],
  ["M7", 153.750, 69.860],
  ["M7", 154.375, 69.860],
  ["M7", 155.000, 69.860],
  ["M7", 165.000, 19.860],
  ["M7", 165.000, 114.115],
  ["M7", 165.625, 19.860],
  ["M7", 165.625, 114.115],
  ["M7", 166.250, 19.860],
  ["M7", 166.250, 114.115],
  ["M7", 166.875, 19.860],
  ["M7", 166.875, 114.115],
  ["M7", 167.500, 19.860],
  ["M7", 167.500, 114.115],
  ["M7", 168.125, 19.860],
  ["M7", 168.125, 114.115],
  ["M7", 168.750, 19.860],
  ["M7", 168.750, 114.115],
  ["M7", 169.375, 19.860],
  ["M7", 169.375, 114.115],
  ["M7", 170.000, 19.860],
  ["M7", 170.000, 114.115],
  ["M7", 170.625, 19.860],
  ["M7", 170.625, 114.115],
  ["M7", 171.250, 19.860],
  ["M7", 171.250, 114.115],
  ["M7", 171.875, 19.860],
  ["M7", 171.875, 114.115],
  ["M7", 172.500, 19.860],
  ["M7", 172.500, 114.115],
  ["M7", 173.125, 19.860],
  ["M7", 173.125, 114.115],
  ["M7", 173.750, 19.860],
  ["M7", 173.750, 114.115],
  ["M7", 174.375, 19.860],
  ["M7", 174.375, 114.115],
]
VSS = [
  ["M7", 1.875, 19.860],
  ["M7", 1.875, 114.115],
  ["M7", 2.500, 19.860],
  ["M7", 2.500, 114.115],
  ["M7", 3.125, 19.860],
  ["M7", 3.125, 114.115],
  ["M7", 3.750, 19.860],
  ["M7", 3.750, 114.115],
  ["M7", 4.375, 19.860],
  ["M7", 4.375, 114.115],
  ["M7", 5.000, 19.860],
  ["M7", 5.000, 114.115],
  ["M7", 15.000, 69.860],
  ["M7", 15.625, 69.860],
  ["M7", 16.250, 69.860],
  ["M7", 16.875, 69.860],
  ["M7", 17.500, 69.860],
  ["M7", 18.125, 69.860],
  ["M7", 18.750, 69.860],
  ["M7", 19.375, 69.860],
  ["M7", 20.000, 69.860],
  ["M7", 20.625, 69.860],
  ["M7", 21.250, 69.860],
  ["M7", 21.875, 69.860],
  ["M7", 22.500, 69.860],
  ["M7", 23.125, 69.860],
  ["M7", 23.750, 69.860],
  ["M7", 24.375, 69.860],
  ["M7", 25.000, 69.860],
  ["M7", 25.625, 69.860],
  ["M7", 26.250, 69.860],
  ["M7", 26.875, 69.860],
  ["M7", 27.500, 69.860],
  ["M7", 28.125, 69.860],
  ["M7", 28.750, 69.860],
  ["M7", 29.375, 69.860],
  ["M7", 30.000, 69.860],
  ["M7", 40.000, 19.860],
  ["M7", 40.000, 114.115],
  ["M7", 40.625, 19.860],
  ["M7", 40.625, 114.115],
  ["M7", 41.250, 19.860],
  ["M7", 41.250, 114.115],
  ["M7", 41.875, 19.860],
  ["M7", 41.875, 114.115],
  ["M7", 42.500, 19.860],
  ["M7", 42.500, 114.115],
  ["M7", 43.125, 19.860],
  ["M7", 43.125, 114.115],
  ["M7", 43.750, 19.860],
  ["M7", 43.750, 114.115],
  ["M7", 44.375, 19.860],
  ["M7", 44.375, 114.115],
  ["M7", 45.000, 19.860],
  ["M7", 45.000, 114.115],
  ["M7", 45.625, 19.860],
  ["M7", 45.625, 114.115],
  ["M7", 46.250, 19.860],
  ["M7", 46.250, 114.115],
  ["M7", 46.875, 19.860],
  ["M7", 46.875, 114.115],
  ["M7", 47.500, 19.860],
  ["M7", 47.500, 114.115],
  ["M7", 48.125, 19.860],
  ["M7", 48.125, 114.115],
  ["M7", 48.750, 19.860],
  ["M7", 48.750, 114.115],
  ["M7", 49.375, 19.860],
  ["M7", 49.375, 114.115],
  ["M7", 50.000, 19.860],
  ["M7", 50.000, 114.115],
  ["M7", 50.625, 19.860],
  ["M7", 50.625, 114.115],
  ["M7", 51.250, 19.860],
  ["M7", 51.250, 114.115],
  ["M7", 51.875, 19.860],
  ["M7", 51.875, 114.115],
  ["M7", 52.500, 19.860],
  ["M7", 52.500, 114.115],
  ["M7", 53.125, 19.860],
  ["M7", 53.125, 114.115],
  ["M7", 53.750, 19.860],
  ["M7", 53.750, 114.115],
  ["M7", 54.375, 19.860],
  ["M7", 54.375, 114.115],
  ["M7", 55.000, 19.860],
  ["M7", 55.000, 114.115],
  ["M7", 65.000, 69.860],
  ["M7", 65.625, 69.860],
  ["M7", 66.250, 69.860],
  ["M7", 66.875, 69.860],
  ["M7", 67.500, 69.860],
  ["M7", 68.125, 69.860],
  ["M7", 68.750, 69.860],
  ["M7", 69.375, 69.860],
  ["M7", 70.000, 69.860],
  ["M7", 70.625, 69.860],
  ["M7", 71.250, 69.860],
  ["M7", 71.875, 69.860],
  ["M7", 72.500, 69.860],
  ["M7", 73.125, 69.860],
  ["M7", 73.750, 69.860],
  ["M7", 74.375, 69.860],
  ["M7", 75.000, 69.860],
  ["M7", 75.625, 69.860],
  ["M7", 76.250, 69.860],
  ["M7", 76.875, 69.860],
  ["M7", 77.500, 69.860],
  ["M7", 78.125, 69.860],
  ["M7", 78.750, 69.860],
  ["M7", 79.375, 69.860],
  ["M7", 80.000, 69.860],
  ["M7", 90.000, 19.860],
  ["M7", 90.000, 114.115],
  ["M7", 90.625, 19.860],
  ["M7", 90.625, 114.115],
  ["M7", 91.250, 19.860],
  ["M7", 91.250, 114.115],
  ["M7", 91.875, 19.860],
  ["M7", 91.875, 114.115],
  ["M7", 92.500, 19.860],
  ["M7", 92.500, 114.115],
  ["M7", 93.125, 19.860],
  ["M7", 93.125, 114.115],
  ["M7", 93.750, 19.860],
  ["M7", 93.750, 114.115],
  ["M7", 94.375, 19.860],
  ["M7", 94.375, 114.115],
  ["M7", 95.000, 19.860],
  ["M7", 95.000, 114.115],
  ["M7", 95.625, 19.860],
  ["M7", 95.625, 114.115],
  ["M7", 96.250, 19.860],
  ["M7", 96.250, 114.115],
  ["M7", 96.875, 19.860],
  ["M7", 96.875, 114.115],
  ["M7", 97.500, 19.860],
  ["M7", 97.500, 114.115],
  ["M7", 98.125, 19.860],
  ["M7", 98.125, 114.115],
  ["M7", 98.750, 19.860],
  ["M7", 98.750, 114.115],
  ["M7", 99.375, 19.860],
  ["M7", 99.375, 114.115],
  ["M7", 100.000, 19.860],
  ["M7", 100.000, 114.115],
  ["M7", 100.625, 19.860],
  ["M7", 100.625, 114.115],
  ["M7", 101.250, 19.860],
  ["M7", 101.250, 114.115],
  ["M7", 101.875, 19.860],
  ["M7", 101.875, 114.115],
  ["M7", 102.500, 19.860],
  ["M7", 102.500, 114.115],
  ["M7", 103.125, 19.860],
  ["M7", 103.125, 114.115],
  ["M7", 103.750, 19.860],
  ["M7", 103.750, 114.115],
  ["M7", 104.375, 19.860],
  ["M7", 104.375, 114.115],
  ["M7", 105.000, 19.860],
  ["M7", 105.000, 114.115],
  ["M7", 115.000, 69.860],
  ["M7", 115.625, 69.860],
  ["M7", 116.250, 69.860],
  ["M7", 116.875, 69.860],
  ["M7", 117.500, 69.860],
  ["M7", 118.125, 69.860],
  ["M7", 118.750, 69.860],
  ["M7", 119.375, 69.860],
  ["M7", 120.000, 69.860],
  ["M7", 120.625, 69.860],
  ["M7", 121.250, 69.860],
  ["M7", 121.875, 69.860],
  ["M7", 122.500, 69.860],
  ["M7", 123.125, 69.860],
  ["M7", 123.750, 69.860],
  ["M7", 124.375, 69.860],
  ["M7", 125.000, 69.860],
  ["M7", 125.625, 69.860],
  ["M7", 126.250, 69.860],
  ["M7", 126.875, 69.860],
  ["M7", 127.500, 69.860],
  ["M7", 128.125, 69.860],
  ["M7", 128.750, 69.860],
  ["M7", 129.375, 69.860],
  ["M7", 130.000, 69.860],
  ["M7", 140.000, 19.860],
  ["M7", 140.000, 114.115],
  ["M7", 140.625, 19.860],
  ["M7", 140.625, 114.115],
  ["M7", 141.250, 19.860],
  ["M7", 141.250, 114.115],
  ["M7", 141.875, 19.860],
  ["M7", 141.875, 114.115],
  ["M7", 142.500, 19.860],
  ["M7", 142.500, 114.115],
  ["M7", 143.125, 19.860],
  ["M7", 143.125, 114.115],
  ["M7", 143.750, 19.860],
  ["M7", 143.750, 114.115],
  ["M7", 144.375, 19.860],
  ["M7", 144.375, 114.115],
  ["M7", 145.000, 19.860],
  ["M7", 145.000, 114.115],
  ["M7", 145.625, 19.860],
  ["M7", 145.625, 114.115],
  ["M7", 146.250, 19.860],
  ["M7", 146.250, 114.115],
  ["M7", 146.875, 19.860],
  ["M7", 146.875, 114.115],
  ["M7", 147.500, 19.860],
  ["M7", 147.500, 114.115],
  ["M7", 148.125, 19.860],
  ["M7", 148.125, 114.115],
  ["M7", 148.750, 19.860],
  ["M7", 148.750, 114.115],
  ["M7", 149.375, 19.860],
  ["M7", 149.375, 114.115],
  ["M7", 150.000, 19.860],
  ["M7", 150.000, 114.115],
  ["M7", 150.625, 19.860],
  ["M7", 150.625, 114.115],
  ["M7", 151.250, 19.860],
  ["M7", 151.250, 114.115],
  ["M7", 151.875, 19.860],
  ["M7", 151.875, 114.115],
  ["M7", 152.500, 19.860],
  ["M7", 152.500, 114.115],
  ["M7", 153.125, 19.860],
  ["M7", 153.125, 114.115],
  ["M7", 153.750, 19.860],
  ["M7", 153.750, 114.115],
  ["M7", 154.375, 19.860],
  ["M7", 154.375, 114.115],
  ["M7", 155.000, 19.860],
  ["M7", 155.000, 114.115],
  ["M7", 165.000, 69.860],
  ["M7", 165.625, 69.860],
  ["M7", 166.250, 69.860],
  ["M7", 166.875, 69.860],
  ["M7", 167.500, 69.860],
  ["M7", 168.125, 69.860],
  ["M7", 168.750, 69.860],
  ["M7", 169.375, 69.860],
  ["M7", 170.000, 69.860],
  ["M7", 170.625, 69.860],
  ["M7", 171.250, 69.860],
  ["M7", 171.875, 69.860],
  ["M7", 172.500, 69.860],
  ["M7", 173.125, 69.860],
  ["M7", 173.750, 69.860],
  ["M7", 174.375, 69.860],
]
