# Made by scripts/power_sources.tcl (make power-sources) from the floorplan's grid. Do not edit.
[power]
sources.VDD = [
  ["M7", 218.880, 6.480],
  ["M7", 218.880, 28.080],
  ["M7", 218.880, 49.680],
  ["M7", 218.880, 71.280],
  ["M7", 218.880, 92.880],
  ["M7", 218.880, 114.480],
  ["M7", 218.880, 136.080],
  ["M7", 208.080, 6.480],
  ["M7", 208.080, 28.080],
  ["M7", 208.080, 49.680],
  ["M7", 208.080, 71.280],
  ["M7", 208.080, 92.880],
  ["M7", 208.080, 114.480],
  ["M7", 208.080, 136.080],
  ["M7", 197.280, 6.480],
  ["M7", 197.280, 28.080],
  ["M7", 197.280, 49.680],
  ["M7", 197.280, 71.280],
  ["M7", 197.280, 92.880],
  ["M7", 197.280, 114.480],
  ["M7", 197.280, 136.080],
  ["M7", 186.480, 6.480],
  ["M7", 186.480, 28.080],
  ["M7", 186.480, 49.680],
  ["M7", 186.480, 71.280],
  ["M7", 186.480, 92.880],
  ["M7", 186.480, 114.480],
  ["M7", 186.480, 136.080],
  ["M7", 175.680, 6.480],
  ["M7", 175.680, 28.080],
  ["M7", 175.680, 49.680],
  ["M7", 175.680, 71.280],
  ["M7", 175.680, 92.880],
  ["M7", 175.680, 114.480],
  ["M7", 175.680, 136.080],
  ["M7", 164.880, 6.480],
  ["M7", 164.880, 28.080],
  ["M7", 164.880, 49.680],
  ["M7", 164.880, 71.280],
  ["M7", 164.880, 92.880],
  ["M7", 164.880, 114.480],
  ["M7", 164.880, 136.080],
  ["M7", 154.080, 6.480],
  ["M7", 154.080, 28.080],
  ["M7", 154.080, 49.680],
  ["M7", 154.080, 71.280],
  ["M7", 154.080, 92.880],
  ["M7", 154.080, 114.480],
  ["M7", 154.080, 136.080],
  ["M7", 143.280, 6.480],
  ["M7", 143.280, 28.080],
  ["M7", 143.280, 49.680],
  ["M7", 143.280, 71.280],
  ["M7", 143.280, 92.880],
  ["M7", 143.280, 114.480],
  ["M7", 143.280, 136.080],
  ["M7", 132.480, 6.480],
  ["M7", 132.480, 28.080],
  ["M7", 132.480, 49.680],
  ["M7", 132.480, 71.280],
  ["M7", 132.480, 92.880],
  ["M7", 132.480, 114.480],
  ["M7", 132.480, 136.080],
  ["M7", 121.680, 6.480],
  ["M7", 121.680, 28.080],
  ["M7", 121.680, 49.680],
  ["M7", 121.680, 71.280],
  ["M7", 121.680, 92.880],
  ["M7", 121.680, 114.480],
  ["M7", 121.680, 136.080],
  ["M7", 110.880, 6.480],
  ["M7", 110.880, 28.080],
  ["M7", 110.880, 49.680],
  ["M7", 110.880, 71.280],
  ["M7", 110.880, 92.880],
  ["M7", 110.880, 114.480],
  ["M7", 110.880, 136.080],
  ["M7", 100.080, 6.480],
  ["M7", 100.080, 28.080],
  ["M7", 100.080, 49.680],
  ["M7", 100.080, 71.280],
  ["M7", 100.080, 92.880],
  ["M7", 100.080, 114.480],
  ["M7", 100.080, 136.080],
  ["M7", 89.280, 6.480],
  ["M7", 89.280, 28.080],
  ["M7", 89.280, 49.680],
  ["M7", 89.280, 71.280],
  ["M7", 89.280, 92.880],
  ["M7", 89.280, 114.480],
  ["M7", 89.280, 136.080],
  ["M7", 78.480, 6.480],
  ["M7", 78.480, 28.080],
  ["M7", 78.480, 49.680],
  ["M7", 78.480, 71.280],
  ["M7", 78.480, 92.880],
  ["M7", 78.480, 114.480],
  ["M7", 78.480, 136.080],
  ["M7", 67.680, 6.480],
  ["M7", 67.680, 28.080],
  ["M7", 67.680, 49.680],
  ["M7", 67.680, 71.280],
  ["M7", 67.680, 92.880],
  ["M7", 67.680, 114.480],
  ["M7", 67.680, 136.080],
  ["M7", 56.880, 6.480],
  ["M7", 56.880, 28.080],
  ["M7", 56.880, 49.680],
  ["M7", 56.880, 71.280],
  ["M7", 56.880, 92.880],
  ["M7", 56.880, 114.480],
  ["M7", 56.880, 136.080],
  ["M7", 46.080, 6.480],
  ["M7", 46.080, 28.080],
  ["M7", 46.080, 49.680],
  ["M7", 46.080, 71.280],
  ["M7", 46.080, 92.880],
  ["M7", 46.080, 114.480],
  ["M7", 46.080, 136.080],
  ["M7", 35.280, 6.480],
  ["M7", 35.280, 28.080],
  ["M7", 35.280, 49.680],
  ["M7", 35.280, 71.280],
  ["M7", 35.280, 92.880],
  ["M7", 35.280, 114.480],
  ["M7", 35.280, 136.080],
  ["M7", 24.480, 6.480],
  ["M7", 24.480, 28.080],
  ["M7", 24.480, 49.680],
  ["M7", 24.480, 71.280],
  ["M7", 24.480, 92.880],
  ["M7", 24.480, 114.480],
  ["M7", 24.480, 136.080],
  ["M7", 13.680, 6.480],
  ["M7", 13.680, 28.080],
  ["M7", 13.680, 49.680],
  ["M7", 13.680, 71.280],
  ["M7", 13.680, 92.880],
  ["M7", 13.680, 114.480],
  ["M7", 13.680, 136.080],
  ["M7", 2.880, 6.480],
  ["M7", 2.880, 28.080],
  ["M7", 2.880, 49.680],
  ["M7", 2.880, 71.280],
  ["M7", 2.880, 92.880],
  ["M7", 2.880, 114.480],
  ["M7", 2.880, 136.080]
]
sources.VSS = [
  ["M7", 228.880, 17.280],
  ["M7", 228.880, 38.880],
  ["M7", 228.880, 60.480],
  ["M7", 228.880, 82.080],
  ["M7", 228.880, 103.680],
  ["M7", 228.880, 125.280],
  ["M7", 218.080, 17.280],
  ["M7", 218.080, 38.880],
  ["M7", 218.080, 60.480],
  ["M7", 218.080, 82.080],
  ["M7", 218.080, 103.680],
  ["M7", 218.080, 125.280],
  ["M7", 207.280, 17.280],
  ["M7", 207.280, 38.880],
  ["M7", 207.280, 60.480],
  ["M7", 207.280, 82.080],
  ["M7", 207.280, 103.680],
  ["M7", 207.280, 125.280],
  ["M7", 196.480, 17.280],
  ["M7", 196.480, 38.880],
  ["M7", 196.480, 60.480],
  ["M7", 196.480, 82.080],
  ["M7", 196.480, 103.680],
  ["M7", 196.480, 125.280],
  ["M7", 185.680, 17.280],
  ["M7", 185.680, 38.880],
  ["M7", 185.680, 60.480],
  ["M7", 185.680, 82.080],
  ["M7", 185.680, 103.680],
  ["M7", 185.680, 125.280],
  ["M7", 174.880, 17.280],
  ["M7", 174.880, 38.880],
  ["M7", 174.880, 60.480],
  ["M7", 174.880, 82.080],
  ["M7", 174.880, 103.680],
  ["M7", 174.880, 125.280],
  ["M7", 164.080, 17.280],
  ["M7", 164.080, 38.880],
  ["M7", 164.080, 60.480],
  ["M7", 164.080, 82.080],
  ["M7", 164.080, 103.680],
  ["M7", 164.080, 125.280],
  ["M7", 153.280, 17.280],
  ["M7", 153.280, 38.880],
  ["M7", 153.280, 60.480],
  ["M7", 153.280, 82.080],
  ["M7", 153.280, 103.680],
  ["M7", 153.280, 125.280],
  ["M7", 142.480, 17.280],
  ["M7", 142.480, 38.880],
  ["M7", 142.480, 60.480],
  ["M7", 142.480, 82.080],
  ["M7", 142.480, 103.680],
  ["M7", 142.480, 125.280],
  ["M7", 131.680, 17.280],
  ["M7", 131.680, 38.880],
  ["M7", 131.680, 60.480],
  ["M7", 131.680, 82.080],
  ["M7", 131.680, 103.680],
  ["M7", 131.680, 125.280],
  ["M7", 120.880, 17.280],
  ["M7", 120.880, 38.880],
  ["M7", 120.880, 60.480],
  ["M7", 120.880, 82.080],
  ["M7", 120.880, 103.680],
  ["M7", 120.880, 125.280],
  ["M7", 110.080, 17.280],
  ["M7", 110.080, 38.880],
  ["M7", 110.080, 60.480],
  ["M7", 110.080, 82.080],
  ["M7", 110.080, 103.680],
  ["M7", 110.080, 125.280],
  ["M7", 99.280, 17.280],
  ["M7", 99.280, 38.880],
  ["M7", 99.280, 60.480],
  ["M7", 99.280, 82.080],
  ["M7", 99.280, 103.680],
  ["M7", 99.280, 125.280],
  ["M7", 88.480, 17.280],
  ["M7", 88.480, 38.880],
  ["M7", 88.480, 60.480],
  ["M7", 88.480, 82.080],
  ["M7", 88.480, 103.680],
  ["M7", 88.480, 125.280],
  ["M7", 77.680, 17.280],
  ["M7", 77.680, 38.880],
  ["M7", 77.680, 60.480],
  ["M7", 77.680, 82.080],
  ["M7", 77.680, 103.680],
  ["M7", 77.680, 125.280],
  ["M7", 66.880, 17.280],
  ["M7", 66.880, 38.880],
  ["M7", 66.880, 60.480],
  ["M7", 66.880, 82.080],
  ["M7", 66.880, 103.680],
  ["M7", 66.880, 125.280],
  ["M7", 56.080, 17.280],
  ["M7", 56.080, 38.880],
  ["M7", 56.080, 60.480],
  ["M7", 56.080, 82.080],
  ["M7", 56.080, 103.680],
  ["M7", 56.080, 125.280],
  ["M7", 45.280, 17.280],
  ["M7", 45.280, 38.880],
  ["M7", 45.280, 60.480],
  ["M7", 45.280, 82.080],
  ["M7", 45.280, 103.680],
  ["M7", 45.280, 125.280],
  ["M7", 34.480, 17.280],
  ["M7", 34.480, 38.880],
  ["M7", 34.480, 60.480],
  ["M7", 34.480, 82.080],
  ["M7", 34.480, 103.680],
  ["M7", 34.480, 125.280],
  ["M7", 23.680, 17.280],
  ["M7", 23.680, 38.880],
  ["M7", 23.680, 60.480],
  ["M7", 23.680, 82.080],
  ["M7", 23.680, 103.680],
  ["M7", 23.680, 125.280],
  ["M7", 12.880, 17.280],
  ["M7", 12.880, 38.880],
  ["M7", 12.880, 60.480],
  ["M7", 12.880, 82.080],
  ["M7", 12.880, 103.680],
  ["M7", 12.880, 125.280],
  ["M7", 2.080, 17.280],
  ["M7", 2.080, 38.880],
  ["M7", 2.080, 60.480],
  ["M7", 2.080, 82.080],
  ["M7", 2.080, 103.680],
  ["M7", 2.080, 125.280]
]
