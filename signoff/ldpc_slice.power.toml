# written by flow/scripts/power_sources.tcl from the floorplan database
[power]
sources.VDD = [
  ["M9", 43.580, 39.050],
  ["M9", 38.180, 39.050],
  ["M9", 32.780, 39.050],
  ["M9", 43.580, 89.050],
  ["M9", 38.180, 89.050],
  ["M9", 32.780, 89.050],
  ["M9", 43.580, 139.050],
  ["M9", 38.180, 139.050],
  ["M9", 32.780, 139.050],
  ["M9", 43.580, 189.050],
  ["M9", 38.180, 189.050],
  ["M9", 32.780, 189.050],
  ["M9", 43.580, 239.050],
  ["M9", 38.180, 239.050],
  ["M9", 32.780, 239.050],
  ["M9", 97.580, 39.050],
  ["M9", 92.180, 39.050],
  ["M9", 86.780, 39.050],
  ["M9", 81.380, 39.050],
  ["M9", 97.580, 89.050],
  ["M9", 92.180, 89.050],
  ["M9", 86.780, 89.050],
  ["M9", 81.380, 89.050],
  ["M9", 97.580, 139.050],
  ["M9", 92.180, 139.050],
  ["M9", 86.780, 139.050],
  ["M9", 81.380, 139.050],
  ["M9", 97.580, 189.050],
  ["M9", 92.180, 189.050],
  ["M9", 86.780, 189.050],
  ["M9", 81.380, 189.050],
  ["M9", 97.580, 239.050],
  ["M9", 92.180, 239.050],
  ["M9", 86.780, 239.050],
  ["M9", 81.380, 239.050],
  ["M9", 146.180, 39.050],
  ["M9", 140.780, 39.050],
  ["M9", 135.380, 39.050],
  ["M9", 146.180, 89.050],
  ["M9", 140.780, 89.050],
  ["M9", 135.380, 89.050],
  ["M9", 146.180, 139.050],
  ["M9", 140.780, 139.050],
  ["M9", 135.380, 139.050],
  ["M9", 146.180, 189.050],
  ["M9", 140.780, 189.050],
  ["M9", 135.380, 189.050],
  ["M9", 146.180, 239.050],
  ["M9", 140.780, 239.050],
  ["M9", 135.380, 239.050],
  ["M9", 194.780, 39.050],
  ["M9", 189.380, 39.050],
  ["M9", 183.980, 39.050],
  ["M9", 194.780, 89.050],
  ["M9", 189.380, 89.050],
  ["M9", 183.980, 89.050],
  ["M9", 194.780, 139.050],
  ["M9", 189.380, 139.050],
  ["M9", 183.980, 139.050],
  ["M9", 194.780, 189.050],
  ["M9", 189.380, 189.050],
  ["M9", 183.980, 189.050],
  ["M9", 194.780, 239.050],
  ["M9", 189.380, 239.050],
  ["M9", 183.980, 239.050],
  ["M9", 243.380, 39.050],
  ["M9", 237.980, 39.050],
  ["M9", 232.580, 39.050],
  ["M9", 243.380, 89.050],
  ["M9", 237.980, 89.050],
  ["M9", 232.580, 89.050],
  ["M9", 243.380, 139.050],
  ["M9", 237.980, 139.050],
  ["M9", 232.580, 139.050],
  ["M9", 243.380, 189.050],
  ["M9", 237.980, 189.050],
  ["M9", 232.580, 189.050],
  ["M9", 243.380, 239.050],
  ["M9", 237.980, 239.050],
  ["M9", 232.580, 239.050],
]
sources.VSS = [
  ["M9", 19.280, 14.050],
  ["M9", 13.880, 14.050],
  ["M9", 8.480, 14.050],
  ["M9", 19.280, 64.050],
  ["M9", 13.880, 64.050],
  ["M9", 8.480, 64.050],
  ["M9", 19.280, 114.050],
  ["M9", 13.880, 114.050],
  ["M9", 8.480, 114.050],
  ["M9", 19.280, 164.050],
  ["M9", 13.880, 164.050],
  ["M9", 8.480, 164.050],
  ["M9", 19.280, 214.050],
  ["M9", 13.880, 214.050],
  ["M9", 8.480, 214.050],
  ["M9", 19.280, 264.050],
  ["M9", 13.880, 264.050],
  ["M9", 8.480, 264.050],
  ["M9", 67.880, 14.050],
  ["M9", 62.480, 14.050],
  ["M9", 57.080, 14.050],
  ["M9", 67.880, 64.050],
  ["M9", 62.480, 64.050],
  ["M9", 57.080, 64.050],
  ["M9", 67.880, 114.050],
  ["M9", 62.480, 114.050],
  ["M9", 57.080, 114.050],
  ["M9", 67.880, 164.050],
  ["M9", 62.480, 164.050],
  ["M9", 57.080, 164.050],
  ["M9", 67.880, 214.050],
  ["M9", 62.480, 214.050],
  ["M9", 57.080, 214.050],
  ["M9", 67.880, 264.050],
  ["M9", 62.480, 264.050],
  ["M9", 57.080, 264.050],
  ["M9", 121.880, 14.050],
  ["M9", 116.480, 14.050],
  ["M9", 111.080, 14.050],
  ["M9", 105.680, 14.050],
  ["M9", 121.880, 64.050],
  ["M9", 116.480, 64.050],
  ["M9", 111.080, 64.050],
  ["M9", 105.680, 64.050],
  ["M9", 121.880, 114.050],
  ["M9", 116.480, 114.050],
  ["M9", 111.080, 114.050],
  ["M9", 105.680, 114.050],
  ["M9", 121.880, 164.050],
  ["M9", 116.480, 164.050],
  ["M9", 111.080, 164.050],
  ["M9", 105.680, 164.050],
  ["M9", 121.880, 214.050],
  ["M9", 116.480, 214.050],
  ["M9", 111.080, 214.050],
  ["M9", 105.680, 214.050],
  ["M9", 121.880, 264.050],
  ["M9", 116.480, 264.050],
  ["M9", 111.080, 264.050],
  ["M9", 105.680, 264.050],
  ["M9", 170.480, 14.050],
  ["M9", 165.080, 14.050],
  ["M9", 159.680, 14.050],
  ["M9", 170.480, 64.050],
  ["M9", 165.080, 64.050],
  ["M9", 159.680, 64.050],
  ["M9", 170.480, 114.050],
  ["M9", 165.080, 114.050],
  ["M9", 159.680, 114.050],
  ["M9", 170.480, 164.050],
  ["M9", 165.080, 164.050],
  ["M9", 159.680, 164.050],
  ["M9", 170.480, 214.050],
  ["M9", 165.080, 214.050],
  ["M9", 159.680, 214.050],
  ["M9", 170.480, 264.050],
  ["M9", 165.080, 264.050],
  ["M9", 159.680, 264.050],
  ["M9", 219.080, 14.050],
  ["M9", 213.680, 14.050],
  ["M9", 208.280, 14.050],
  ["M9", 219.080, 64.050],
  ["M9", 213.680, 64.050],
  ["M9", 208.280, 64.050],
  ["M9", 219.080, 114.050],
  ["M9", 213.680, 114.050],
  ["M9", 208.280, 114.050],
  ["M9", 219.080, 164.050],
  ["M9", 213.680, 164.050],
  ["M9", 208.280, 164.050],
  ["M9", 219.080, 214.050],
  ["M9", 213.680, 214.050],
  ["M9", 208.280, 214.050],
  ["M9", 219.080, 264.050],
  ["M9", 213.680, 264.050],
  ["M9", 208.280, 264.050],
  ["M9", 267.680, 21.000],
  ["M9", 262.280, 21.000],
  ["M9", 256.880, 21.000],
  ["M9", 267.680, 64.050],
  ["M9", 262.280, 64.050],
  ["M9", 256.880, 64.050],
  ["M9", 267.680, 114.050],
  ["M9", 262.280, 114.050],
  ["M9", 256.880, 114.050],
  ["M9", 267.680, 164.050],
  ["M9", 262.280, 164.050],
  ["M9", 256.880, 164.050],
  ["M9", 267.680, 214.050],
  ["M9", 262.280, 214.050],
  ["M9", 256.880, 214.050],
  ["M9", 267.680, 264.050],
  ["M9", 262.280, 264.050],
  ["M9", 256.880, 264.050],
]
