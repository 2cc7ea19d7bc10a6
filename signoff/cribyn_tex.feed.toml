# feed points on a 30 um grid, one on the nearest M9 strap
# written by scripts/feed_points.tcl from 2_floorplan.odb
[power]
sources.VDD = [
  ["M9", 20.360, 17.160],
  ["M9", 20.360, 47.160],
  ["M9", 20.360, 77.160],
  ["M9", 20.360, 107.160],
  ["M9", 20.360, 137.160],
  ["M9", 20.360, 167.160],
  ["M9", 20.360, 197.160],
  ["M9", 20.360, 227.160],
  ["M9", 20.360, 257.160],
  ["M9", 20.360, 287.160],
  ["M9", 41.960, 17.160],
  ["M9", 41.960, 47.160],
  ["M9", 41.960, 77.160],
  ["M9", 41.960, 107.160],
  ["M9", 41.960, 137.160],
  ["M9", 41.960, 167.160],
  ["M9", 41.960, 197.160],
  ["M9", 41.960, 227.160],
  ["M9", 41.960, 257.160],
  ["M9", 41.960, 287.160],
  ["M9", 74.360, 17.160],
  ["M9", 74.360, 47.160],
  ["M9", 74.360, 77.160],
  ["M9", 74.360, 107.160],
  ["M9", 74.360, 137.160],
  ["M9", 74.360, 167.160],
  ["M9", 74.360, 197.160],
  ["M9", 74.360, 227.160],
  ["M9", 74.360, 257.160],
  ["M9", 74.360, 287.160],
  ["M9", 106.760, 17.160],
  ["M9", 106.760, 47.160],
  ["M9", 106.760, 77.160],
  ["M9", 106.760, 107.160],
  ["M9", 106.760, 137.160],
  ["M9", 106.760, 167.160],
  ["M9", 106.760, 197.160],
  ["M9", 106.760, 227.160],
  ["M9", 106.760, 257.160],
  ["M9", 106.760, 287.160],
  ["M9", 139.160, 17.160],
  ["M9", 139.160, 47.160],
  ["M9", 139.160, 77.160],
  ["M9", 139.160, 107.160],
  ["M9", 139.160, 137.160],
  ["M9", 139.160, 167.160],
  ["M9", 139.160, 197.160],
  ["M9", 139.160, 227.160],
  ["M9", 139.160, 257.160],
  ["M9", 139.160, 287.160],
  ["M9", 171.560, 17.160],
  ["M9", 171.560, 47.160],
  ["M9", 171.560, 77.160],
  ["M9", 171.560, 107.160],
  ["M9", 171.560, 137.160],
  ["M9", 171.560, 167.160],
  ["M9", 171.560, 197.160],
  ["M9", 171.560, 227.160],
  ["M9", 171.560, 257.160],
  ["M9", 171.560, 287.160],
  ["M9", 193.160, 17.160],
  ["M9", 193.160, 47.160],
  ["M9", 193.160, 77.160],
  ["M9", 193.160, 107.160],
  ["M9", 193.160, 137.160],
  ["M9", 193.160, 167.160],
  ["M9", 193.160, 197.160],
  ["M9", 193.160, 227.160],
  ["M9", 193.160, 257.160],
  ["M9", 193.160, 287.160],
  ["M9", 225.560, 17.160],
  ["M9", 225.560, 47.160],
  ["M9", 225.560, 77.160],
  ["M9", 225.560, 107.160],
  ["M9", 225.560, 137.160],
  ["M9", 225.560, 167.160],
  ["M9", 225.560, 197.160],
  ["M9", 225.560, 227.160],
  ["M9", 225.560, 257.160],
  ["M9", 225.560, 287.160],
  ["M9", 257.960, 17.160],
  ["M9", 257.960, 47.160],
  ["M9", 257.960, 77.160],
  ["M9", 257.960, 107.160],
  ["M9", 257.960, 137.160],
  ["M9", 257.960, 167.160],
  ["M9", 257.960, 197.160],
  ["M9", 257.960, 227.160],
  ["M9", 257.960, 257.160],
  ["M9", 257.960, 287.160]
]
sources.VSS = [
  ["M9", 14.960, 17.160],
  ["M9", 14.960, 47.160],
  ["M9", 14.960, 77.160],
  ["M9", 14.960, 107.160],
  ["M9", 14.960, 137.160],
  ["M9", 14.960, 167.160],
  ["M9", 14.960, 197.160],
  ["M9", 14.960, 227.160],
  ["M9", 14.960, 257.160],
  ["M9", 14.960, 287.160],
  ["M9", 47.360, 17.160],
  ["M9", 47.360, 47.160],
  ["M9", 47.360, 77.160],
  ["M9", 47.360, 107.160],
  ["M9", 47.360, 137.160],
  ["M9", 47.360, 167.160],
  ["M9", 47.360, 197.160],
  ["M9", 47.360, 227.160],
  ["M9", 47.360, 257.160],
  ["M9", 47.360, 287.160],
  ["M9", 79.760, 17.160],
  ["M9", 79.760, 47.160],
  ["M9", 79.760, 77.160],
  ["M9", 79.760, 107.160],
  ["M9", 79.760, 137.160],
  ["M9", 79.760, 167.160],
  ["M9", 79.760, 197.160],
  ["M9", 79.760, 227.160],
  ["M9", 79.760, 257.160],
  ["M9", 79.760, 287.160],
  ["M9", 112.160, 17.160],
  ["M9", 112.160, 47.160],
  ["M9", 112.160, 77.160],
  ["M9", 112.160, 107.160],
  ["M9", 112.160, 137.160],
  ["M9", 112.160, 167.160],
  ["M9", 112.160, 197.160],
  ["M9", 112.160, 227.160],
  ["M9", 112.160, 257.160],
  ["M9", 112.160, 287.160],
  ["M9", 133.760, 17.160],
  ["M9", 133.760, 47.160],
  ["M9", 133.760, 77.160],
  ["M9", 133.760, 107.160],
  ["M9", 133.760, 137.160],
  ["M9", 133.760, 167.160],
  ["M9", 133.760, 197.160],
  ["M9", 133.760, 227.160],
  ["M9", 133.760, 257.160],
  ["M9", 133.760, 287.160],
  ["M9", 166.160, 17.160],
  ["M9", 166.160, 47.160],
  ["M9", 166.160, 77.160],
  ["M9", 166.160, 107.160],
  ["M9", 166.160, 137.160],
  ["M9", 166.160, 167.160],
  ["M9", 166.160, 197.160],
  ["M9", 166.160, 227.160],
  ["M9", 166.160, 257.160],
  ["M9", 166.160, 287.160],
  ["M9", 198.560, 17.160],
  ["M9", 198.560, 47.160],
  ["M9", 198.560, 77.160],
  ["M9", 198.560, 107.160],
  ["M9", 198.560, 137.160],
  ["M9", 198.560, 167.160],
  ["M9", 198.560, 197.160],
  ["M9", 198.560, 227.160],
  ["M9", 198.560, 257.160],
  ["M9", 198.560, 287.160],
  ["M9", 230.960, 17.160],
  ["M9", 230.960, 47.160],
  ["M9", 230.960, 77.160],
  ["M9", 230.960, 107.160],
  ["M9", 230.960, 137.160],
  ["M9", 230.960, 167.160],
  ["M9", 230.960, 197.160],
  ["M9", 230.960, 227.160],
  ["M9", 230.960, 257.160],
  ["M9", 230.960, 287.160],
  ["M9", 252.560, 17.160],
  ["M9", 252.560, 47.160],
  ["M9", 252.560, 77.160],
  ["M9", 252.560, 107.160],
  ["M9", 252.560, 137.160],
  ["M9", 252.560, 167.160],
  ["M9", 252.560, 197.160],
  ["M9", 252.560, 227.160],
  ["M9", 252.560, 257.160],
  ["M9", 252.560, 287.160]
]
