# bump feed points of ftu_top, written by scripts/ir_sources.py bumps: 16 um pads 50 um apart on each rail
[power]
sources.VDD = [
  ["M9", 11.568, 23.220],
  ["M9", 11.568, 29.700],
  ["M9", 11.568, 68.580],
  ["M9", 11.568, 75.060],
  ["M9", 11.568, 81.540],
  ["M9", 11.568, 120.420],
  ["M9", 11.568, 126.900],
  ["M9", 11.568, 172.260],
  ["M9", 11.568, 178.740],
  ["M9", 11.568, 224.100],
  ["M9", 11.568, 230.580],
  ["M9", 11.568, 269.460],
  ["M9", 11.568, 275.940],
  ["M9", 11.568, 321.300],
  ["M9", 11.568, 327.780],
  ["M9", 11.568, 373.140],
  ["M9", 11.568, 379.620],
  ["M9", 17.568, 23.220],
  ["M9", 17.568, 29.700],
  ["M9", 17.568, 68.580],
  ["M9", 17.568, 75.060],
  ["M9", 17.568, 81.540],
  ["M9", 17.568, 120.420],
  ["M9", 17.568, 126.900],
  ["M9", 17.568, 172.260],
  ["M9", 17.568, 178.740],
  ["M9", 17.568, 224.100],
  ["M9", 17.568, 230.580],
  ["M9", 17.568, 269.460],
  ["M9", 17.568, 275.940],
  ["M9", 17.568, 321.300],
  ["M9", 17.568, 327.780],
  ["M9", 17.568, 373.140],
  ["M9", 17.568, 379.620],
  ["M9", 23.568, 23.220],
  ["M9", 23.568, 29.700],
  ["M9", 23.568, 68.580],
  ["M9", 23.568, 75.060],
  ["M9", 23.568, 81.540],
  ["M9", 23.568, 120.420],
  ["M9", 23.568, 126.900],
  ["M9", 23.568, 172.260],
  ["M9", 23.568, 178.740],
  ["M9", 23.568, 224.100],
  ["M9", 23.568, 230.580],
  ["M9", 23.568, 269.460],
  ["M9", 23.568, 275.940],
  ["M9", 23.568, 321.300],
  ["M9", 23.568, 327.780],
  ["M9", 23.568, 373.140],
  ["M9", 23.568, 379.620],
  ["M9", 65.568, 23.220],
  ["M9", 65.568, 29.700],
  ["M9", 65.568, 68.580],
  ["M9", 65.568, 75.060],
  ["M9", 65.568, 81.540],
  ["M9", 65.568, 120.420],
  ["M9", 65.568, 126.900],
  ["M9", 65.568, 172.260],
  ["M9", 65.568, 178.740],
  ["M9", 65.568, 224.100],
  ["M9", 65.568, 230.580],
  ["M9", 65.568, 269.460],
  ["M9", 65.568, 275.940],
  ["M9", 65.568, 321.300],
  ["M9", 65.568, 327.780],
  ["M9", 65.568, 373.140],
  ["M9", 65.568, 379.620],
  ["M9", 71.568, 23.220],
  ["M9", 71.568, 29.700],
  ["M9", 71.568, 68.580],
  ["M9", 71.568, 75.060],
  ["M9", 71.568, 81.540],
  ["M9", 71.568, 120.420],
  ["M9", 71.568, 126.900],
  ["M9", 71.568, 172.260],
  ["M9", 71.568, 178.740],
  ["M9", 71.568, 224.100],
  ["M9", 71.568, 230.580],
  ["M9", 71.568, 269.460],
  ["M9", 71.568, 275.940],
  ["M9", 71.568, 321.300],
  ["M9", 71.568, 327.780],
  ["M9", 71.568, 373.140],
  ["M9", 71.568, 379.620],
  ["M9", 113.568, 23.220],
  ["M9", 113.568, 29.700],
  ["M9", 113.568, 68.580],
  ["M9", 113.568, 75.060],
  ["M9", 113.568, 81.540],
  ["M9", 113.568, 120.420],
  ["M9", 113.568, 126.900],
  ["M9", 113.568, 172.260],
  ["M9", 113.568, 178.740],
  ["M9", 113.568, 224.100],
  ["M9", 113.568, 230.580],
  ["M9", 113.568, 269.460],
  ["M9", 113.568, 275.940],
  ["M9", 113.568, 321.300],
  ["M9", 113.568, 327.780],
  ["M9", 113.568, 373.140],
  ["M9", 113.568, 379.620],
  ["M9", 119.568, 23.220],
  ["M9", 119.568, 29.700],
  ["M9", 119.568, 68.580],
  ["M9", 119.568, 75.060],
  ["M9", 119.568, 81.540],
  ["M9", 119.568, 120.420],
  ["M9", 119.568, 126.900],
  ["M9", 119.568, 172.260],
  ["M9", 119.568, 178.740],
  ["M9", 119.568, 224.100],
  ["M9", 119.568, 230.580],
  ["M9", 119.568, 269.460],
  ["M9", 119.568, 275.940],
  ["M9", 119.568, 321.300],
  ["M9", 119.568, 327.780],
  ["M9", 119.568, 373.140],
  ["M9", 119.568, 379.620],
  ["M9", 125.568, 23.220],
  ["M9", 125.568, 29.700],
  ["M9", 125.568, 68.580],
  ["M9", 125.568, 75.060],
  ["M9", 125.568, 81.540],
  ["M9", 125.568, 120.420],
  ["M9", 125.568, 126.900],
  ["M9", 125.568, 172.260],
  ["M9", 125.568, 178.740],
  ["M9", 125.568, 224.100],
  ["M9", 125.568, 230.580],
  ["M9", 125.568, 269.460],
  ["M9", 125.568, 275.940],
  ["M9", 125.568, 321.300],
  ["M9", 125.568, 327.780],
  ["M9", 125.568, 373.140],
  ["M9", 125.568, 379.620],
  ["M9", 161.568, 23.220],
  ["M9", 161.568, 29.700],
  ["M9", 161.568, 68.580],
  ["M9", 161.568, 75.060],
  ["M9", 161.568, 81.540],
  ["M9", 161.568, 120.420],
  ["M9", 161.568, 126.900],
  ["M9", 161.568, 172.260],
  ["M9", 161.568, 178.740],
  ["M9", 161.568, 224.100],
  ["M9", 161.568, 230.580],
  ["M9", 161.568, 269.460],
  ["M9", 161.568, 275.940],
  ["M9", 161.568, 321.300],
  ["M9", 161.568, 327.780],
  ["M9", 161.568, 373.140],
  ["M9", 161.568, 379.620],
  ["M9", 167.568, 23.220],
  ["M9", 167.568, 29.700],
  ["M9", 167.568, 68.580],
  ["M9", 167.568, 75.060],
  ["M9", 167.568, 81.540],
  ["M9", 167.568, 120.420],
  ["M9", 167.568, 126.900],
  ["M9", 167.568, 172.260],
  ["M9", 167.568, 178.740],
  ["M9", 167.568, 224.100],
  ["M9", 167.568, 230.580],
  ["M9", 167.568, 269.460],
  ["M9", 167.568, 275.940],
  ["M9", 167.568, 321.300],
  ["M9", 167.568, 327.780],
  ["M9", 167.568, 373.140],
  ["M9", 167.568, 379.620],
  ["M9", 173.568, 23.220],
  ["M9", 173.568, 29.700],
  ["M9", 173.568, 68.580],
  ["M9", 173.568, 75.060],
  ["M9", 173.568, 81.540],
  ["M9", 173.568, 120.420],
  ["M9", 173.568, 126.900],
  ["M9", 173.568, 172.260],
  ["M9", 173.568, 178.740],
  ["M9", 173.568, 224.100],
  ["M9", 173.568, 230.580],
  ["M9", 173.568, 269.460],
  ["M9", 173.568, 275.940],
  ["M9", 173.568, 321.300],
  ["M9", 173.568, 327.780],
  ["M9", 173.568, 373.140],
  ["M9", 173.568, 379.620],
  ["M9", 215.568, 23.220],
  ["M9", 215.568, 29.700],
  ["M9", 215.568, 68.580],
  ["M9", 215.568, 75.060],
  ["M9", 215.568, 81.540],
  ["M9", 215.568, 120.420],
  ["M9", 215.568, 126.900],
  ["M9", 215.568, 172.260],
  ["M9", 215.568, 178.740],
  ["M9", 215.568, 224.100],
  ["M9", 215.568, 230.580],
  ["M9", 215.568, 269.460],
  ["M9", 215.568, 275.940],
  ["M9", 215.568, 321.300],
  ["M9", 215.568, 327.780],
  ["M9", 215.568, 373.140],
  ["M9", 215.568, 379.620],
  ["M9", 221.568, 23.220],
  ["M9", 221.568, 29.700],
  ["M9", 221.568, 68.580],
  ["M9", 221.568, 75.060],
  ["M9", 221.568, 81.540],
  ["M9", 221.568, 120.420],
  ["M9", 221.568, 126.900],
  ["M9", 221.568, 172.260],
  ["M9", 221.568, 178.740],
  ["M9", 221.568, 224.100],
  ["M9", 221.568, 230.580],
  ["M9", 221.568, 269.460],
  ["M9", 221.568, 275.940],
  ["M9", 221.568, 321.300],
  ["M9", 221.568, 327.780],
  ["M9", 221.568, 373.140],
  ["M9", 221.568, 379.620],
  ["M9", 263.568, 23.220],
  ["M9", 263.568, 29.700],
  ["M9", 263.568, 68.580],
  ["M9", 263.568, 75.060],
  ["M9", 263.568, 81.540],
  ["M9", 263.568, 120.420],
  ["M9", 263.568, 126.900],
  ["M9", 263.568, 172.260],
  ["M9", 263.568, 178.740],
  ["M9", 263.568, 224.100],
  ["M9", 263.568, 230.580],
  ["M9", 263.568, 269.460],
  ["M9", 263.568, 275.940],
  ["M9", 263.568, 321.300],
  ["M9", 263.568, 327.780],
  ["M9", 263.568, 373.140],
  ["M9", 263.568, 379.620],
  ["M9", 269.568, 23.220],
  ["M9", 269.568, 29.700],
  ["M9", 269.568, 68.580],
  ["M9", 269.568, 75.060],
  ["M9", 269.568, 81.540],
  ["M9", 269.568, 120.420],
  ["M9", 269.568, 126.900],
  ["M9", 269.568, 172.260],
  ["M9", 269.568, 178.740],
  ["M9", 269.568, 224.100],
  ["M9", 269.568, 230.580],
  ["M9", 269.568, 269.460],
  ["M9", 269.568, 275.940],
  ["M9", 269.568, 321.300],
  ["M9", 269.568, 327.780],
  ["M9", 269.568, 373.140],
  ["M9", 269.568, 379.620],
  ["M9", 275.568, 23.220],
  ["M9", 275.568, 29.700],
  ["M9", 275.568, 68.580],
  ["M9", 275.568, 75.060],
  ["M9", 275.568, 81.540],
  ["M9", 275.568, 120.420],
  ["M9", 275.568, 126.900],
  ["M9", 275.568, 172.260],
  ["M9", 275.568, 178.740],
  ["M9", 275.568, 224.100],
  ["M9", 275.568, 230.580],
  ["M9", 275.568, 269.460],
  ["M9", 275.568, 275.940],
  ["M9", 275.568, 321.300],
  ["M9", 275.568, 327.780],
  ["M9", 275.568, 373.140],
  ["M9", 275.568, 379.620],
  ["M9", 311.568, 23.220],
  ["M9", 311.568, 29.700],
  ["M9", 311.568, 68.580],
  ["M9", 311.568, 75.060],
  ["M9", 311.568, 81.540],
  ["M9", 311.568, 120.420],
  ["M9", 311.568, 126.900],
  ["M9", 311.568, 172.260],
  ["M9", 311.568, 178.740],
  ["M9", 311.568, 224.100],
  ["M9", 311.568, 230.580],
  ["M9", 311.568, 269.460],
  ["M9", 311.568, 275.940],
  ["M9", 311.568, 321.300],
  ["M9", 311.568, 327.780],
  ["M9", 311.568, 373.140],
  ["M9", 311.568, 379.620],
  ["M9", 317.568, 23.220],
  ["M9", 317.568, 29.700],
  ["M9", 317.568, 68.580],
  ["M9", 317.568, 75.060],
  ["M9", 317.568, 81.540],
  ["M9", 317.568, 120.420],
  ["M9", 317.568, 126.900],
  ["M9", 317.568, 172.260],
  ["M9", 317.568, 178.740],
  ["M9", 317.568, 224.100],
  ["M9", 317.568, 230.580],
  ["M9", 317.568, 269.460],
  ["M9", 317.568, 275.940],
  ["M9", 317.568, 321.300],
  ["M9", 317.568, 327.780],
  ["M9", 317.568, 373.140],
  ["M9", 317.568, 379.620],
  ["M9", 323.568, 23.220],
  ["M9", 323.568, 29.700],
  ["M9", 323.568, 68.580],
  ["M9", 323.568, 75.060],
  ["M9", 323.568, 81.540],
  ["M9", 323.568, 120.420],
  ["M9", 323.568, 126.900],
  ["M9", 323.568, 172.260],
  ["M9", 323.568, 178.740],
  ["M9", 323.568, 224.100],
  ["M9", 323.568, 230.580],
  ["M9", 323.568, 269.460],
  ["M9", 323.568, 275.940],
  ["M9", 323.568, 321.300],
  ["M9", 323.568, 327.780],
  ["M9", 323.568, 373.140],
  ["M9", 323.568, 379.620],
  ["M9", 365.568, 23.220],
  ["M9", 365.568, 29.700],
  ["M9", 365.568, 68.580],
  ["M9", 365.568, 75.060],
  ["M9", 365.568, 81.540],
  ["M9", 365.568, 120.420],
  ["M9", 365.568, 126.900],
  ["M9", 365.568, 172.260],
  ["M9", 365.568, 178.740],
  ["M9", 365.568, 224.100],
  ["M9", 365.568, 230.580],
  ["M9", 365.568, 269.460],
  ["M9", 365.568, 275.940],
  ["M9", 365.568, 321.300],
  ["M9", 365.568, 327.780],
  ["M9", 365.568, 373.140],
  ["M9", 365.568, 379.620],
  ["M9", 371.568, 23.220],
  ["M9", 371.568, 29.700],
  ["M9", 371.568, 68.580],
  ["M9", 371.568, 75.060],
  ["M9", 371.568, 81.540],
  ["M9", 371.568, 120.420],
  ["M9", 371.568, 126.900],
  ["M9", 371.568, 172.260],
  ["M9", 371.568, 178.740],
  ["M9", 371.568, 224.100],
  ["M9", 371.568, 230.580],
  ["M9", 371.568, 269.460],
  ["M9", 371.568, 275.940],
  ["M9", 371.568, 321.300],
  ["M9", 371.568, 327.780],
  ["M9", 371.568, 373.140],
  ["M9", 371.568, 379.620],
  ["M9", 413.568, 23.220],
  ["M9", 413.568, 29.700],
  ["M9", 413.568, 68.580],
  ["M9", 413.568, 75.060],
  ["M9", 413.568, 81.540],
  ["M9", 413.568, 120.420],
  ["M9", 413.568, 126.900],
  ["M9", 413.568, 172.260],
  ["M9", 413.568, 178.740],
  ["M9", 413.568, 224.100],
  ["M9", 413.568, 230.580],
  ["M9", 413.568, 269.460],
  ["M9", 413.568, 275.940],
  ["M9", 413.568, 321.300],
  ["M9", 413.568, 327.780],
  ["M9", 413.568, 373.140],
  ["M9", 413.568, 379.620],
  ["M9", 419.568, 23.220],
  ["M9", 419.568, 29.700],
  ["M9", 419.568, 68.580],
  ["M9", 419.568, 75.060],
  ["M9", 419.568, 81.540],
  ["M9", 419.568, 120.420],
  ["M9", 419.568, 126.900],
  ["M9", 419.568, 172.260],
  ["M9", 419.568, 178.740],
  ["M9", 419.568, 224.100],
  ["M9", 419.568, 230.580],
  ["M9", 419.568, 269.460],
  ["M9", 419.568, 275.940],
  ["M9", 419.568, 321.300],
  ["M9", 419.568, 327.780],
  ["M9", 419.568, 373.140],
  ["M9", 419.568, 379.620],
  ["M9", 425.568, 23.220],
  ["M9", 425.568, 29.700],
  ["M9", 425.568, 68.580],
  ["M9", 425.568, 75.060],
  ["M9", 425.568, 81.540],
  ["M9", 425.568, 120.420],
  ["M9", 425.568, 126.900],
  ["M9", 425.568, 172.260],
  ["M9", 425.568, 178.740],
  ["M9", 425.568, 224.100],
  ["M9", 425.568, 230.580],
  ["M9", 425.568, 269.460],
  ["M9", 425.568, 275.940],
  ["M9", 425.568, 321.300],
  ["M9", 425.568, 327.780],
  ["M9", 425.568, 373.140],
  ["M9", 425.568, 379.620],
  ["M9", 461.568, 23.220],
  ["M9", 461.568, 29.700],
  ["M9", 461.568, 68.580],
  ["M9", 461.568, 75.060],
  ["M9", 461.568, 81.540],
  ["M9", 461.568, 120.420],
  ["M9", 461.568, 126.900],
  ["M9", 461.568, 172.260],
  ["M9", 461.568, 178.740],
  ["M9", 461.568, 224.100],
  ["M9", 461.568, 230.580],
  ["M9", 461.568, 269.460],
  ["M9", 461.568, 275.940],
  ["M9", 461.568, 321.300],
  ["M9", 461.568, 327.780],
  ["M9", 461.568, 373.140],
  ["M9", 461.568, 379.620],
  ["M9", 467.568, 23.220],
  ["M9", 467.568, 29.700],
  ["M9", 467.568, 68.580],
  ["M9", 467.568, 75.060],
  ["M9", 467.568, 81.540],
  ["M9", 467.568, 120.420],
  ["M9", 467.568, 126.900],
  ["M9", 467.568, 172.260],
  ["M9", 467.568, 178.740],
  ["M9", 467.568, 224.100],
  ["M9", 467.568, 230.580],
  ["M9", 467.568, 269.460],
  ["M9", 467.568, 275.940],
  ["M9", 467.568, 321.300],
  ["M9", 467.568, 327.780],
  ["M9", 467.568, 373.140],
  ["M9", 467.568, 379.620],
  ["M9", 473.568, 23.220],
  ["M9", 473.568, 29.700],
  ["M9", 473.568, 68.580],
  ["M9", 473.568, 75.060],
  ["M9", 473.568, 81.540],
  ["M9", 473.568, 120.420],
  ["M9", 473.568, 126.900],
  ["M9", 473.568, 172.260],
  ["M9", 473.568, 178.740],
  ["M9", 473.568, 224.100],
  ["M9", 473.568, 230.580],
  ["M9", 473.568, 269.460],
  ["M9", 473.568, 275.940],
  ["M9", 473.568, 321.300],
  ["M9", 473.568, 327.780],
  ["M9", 473.568, 373.140],
  ["M9", 473.568, 379.620],
]
sources.VSS = [
  ["M9", 38.568, 45.900],
  ["M9", 38.568, 52.380],
  ["M9", 38.568, 97.740],
  ["M9", 38.568, 104.220],
  ["M9", 38.568, 149.580],
  ["M9", 38.568, 156.060],
  ["M9", 38.568, 194.940],
  ["M9", 38.568, 201.420],
  ["M9", 38.568, 246.780],
  ["M9", 38.568, 253.260],
  ["M9", 38.568, 298.620],
  ["M9", 38.568, 305.100],
  ["M9", 38.568, 343.980],
  ["M9", 38.568, 350.460],
  ["M9", 38.568, 356.940],
  ["M9", 38.568, 395.820],
  ["M9", 38.568, 402.300],
  ["M9", 44.568, 45.900],
  ["M9", 44.568, 52.380],
  ["M9", 44.568, 97.740],
  ["M9", 44.568, 104.220],
  ["M9", 44.568, 149.580],
  ["M9", 44.568, 156.060],
  ["M9", 44.568, 194.940],
  ["M9", 44.568, 201.420],
  ["M9", 44.568, 246.780],
  ["M9", 44.568, 253.260],
  ["M9", 44.568, 298.620],
  ["M9", 44.568, 305.100],
  ["M9", 44.568, 343.980],
  ["M9", 44.568, 350.460],
  ["M9", 44.568, 356.940],
  ["M9", 44.568, 395.820],
  ["M9", 44.568, 402.300],
  ["M9", 50.568, 45.900],
  ["M9", 50.568, 52.380],
  ["M9", 50.568, 97.740],
  ["M9", 50.568, 104.220],
  ["M9", 50.568, 149.580],
  ["M9", 50.568, 156.060],
  ["M9", 50.568, 194.940],
  ["M9", 50.568, 201.420],
  ["M9", 50.568, 246.780],
  ["M9", 50.568, 253.260],
  ["M9", 50.568, 298.620],
  ["M9", 50.568, 305.100],
  ["M9", 50.568, 343.980],
  ["M9", 50.568, 350.460],
  ["M9", 50.568, 356.940],
  ["M9", 50.568, 395.820],
  ["M9", 50.568, 402.300],
  ["M9", 86.568, 45.900],
  ["M9", 86.568, 52.380],
  ["M9", 86.568, 97.740],
  ["M9", 86.568, 104.220],
  ["M9", 86.568, 149.580],
  ["M9", 86.568, 156.060],
  ["M9", 86.568, 194.940],
  ["M9", 86.568, 201.420],
  ["M9", 86.568, 246.780],
  ["M9", 86.568, 253.260],
  ["M9", 86.568, 298.620],
  ["M9", 86.568, 305.100],
  ["M9", 86.568, 343.980],
  ["M9", 86.568, 350.460],
  ["M9", 86.568, 356.940],
  ["M9", 86.568, 395.820],
  ["M9", 86.568, 402.300],
  ["M9", 92.568, 45.900],
  ["M9", 92.568, 52.380],
  ["M9", 92.568, 97.740],
  ["M9", 92.568, 104.220],
  ["M9", 92.568, 149.580],
  ["M9", 92.568, 156.060],
  ["M9", 92.568, 194.940],
  ["M9", 92.568, 201.420],
  ["M9", 92.568, 246.780],
  ["M9", 92.568, 253.260],
  ["M9", 92.568, 298.620],
  ["M9", 92.568, 305.100],
  ["M9", 92.568, 343.980],
  ["M9", 92.568, 350.460],
  ["M9", 92.568, 356.940],
  ["M9", 92.568, 395.820],
  ["M9", 92.568, 402.300],
  ["M9", 98.568, 45.900],
  ["M9", 98.568, 52.380],
  ["M9", 98.568, 97.740],
  ["M9", 98.568, 104.220],
  ["M9", 98.568, 149.580],
  ["M9", 98.568, 156.060],
  ["M9", 98.568, 194.940],
  ["M9", 98.568, 201.420],
  ["M9", 98.568, 246.780],
  ["M9", 98.568, 253.260],
  ["M9", 98.568, 298.620],
  ["M9", 98.568, 305.100],
  ["M9", 98.568, 343.980],
  ["M9", 98.568, 350.460],
  ["M9", 98.568, 356.940],
  ["M9", 98.568, 395.820],
  ["M9", 98.568, 402.300],
  ["M9", 140.568, 45.900],
  ["M9", 140.568, 52.380],
  ["M9", 140.568, 97.740],
  ["M9", 140.568, 104.220],
  ["M9", 140.568, 149.580],
  ["M9", 140.568, 156.060],
  ["M9", 140.568, 194.940],
  ["M9", 140.568, 201.420],
  ["M9", 140.568, 246.780],
  ["M9", 140.568, 253.260],
  ["M9", 140.568, 298.620],
  ["M9", 140.568, 305.100],
  ["M9", 140.568, 343.980],
  ["M9", 140.568, 350.460],
  ["M9", 140.568, 356.940],
  ["M9", 140.568, 395.820],
  ["M9", 140.568, 402.300],
  ["M9", 146.568, 45.900],
  ["M9", 146.568, 52.380],
  ["M9", 146.568, 97.740],
  ["M9", 146.568, 104.220],
  ["M9", 146.568, 149.580],
  ["M9", 146.568, 156.060],
  ["M9", 146.568, 194.940],
  ["M9", 146.568, 201.420],
  ["M9", 146.568, 246.780],
  ["M9", 146.568, 253.260],
  ["M9", 146.568, 298.620],
  ["M9", 146.568, 305.100],
  ["M9", 146.568, 343.980],
  ["M9", 146.568, 350.460],
  ["M9", 146.568, 356.940],
  ["M9", 146.568, 395.820],
  ["M9", 146.568, 402.300],
  ["M9", 188.568, 45.900],
  ["M9", 188.568, 52.380],
  ["M9", 188.568, 97.740],
  ["M9", 188.568, 104.220],
  ["M9", 188.568, 149.580],
  ["M9", 188.568, 156.060],
  ["M9", 188.568, 194.940],
  ["M9", 188.568, 201.420],
  ["M9", 188.568, 246.780],
  ["M9", 188.568, 253.260],
  ["M9", 188.568, 298.620],
  ["M9", 188.568, 305.100],
  ["M9", 188.568, 343.980],
  ["M9", 188.568, 350.460],
  ["M9", 188.568, 356.940],
  ["M9", 188.568, 395.820],
  ["M9", 188.568, 402.300],
  ["M9", 194.568, 45.900],
  ["M9", 194.568, 52.380],
  ["M9", 194.568, 97.740],
  ["M9", 194.568, 104.220],
  ["M9", 194.568, 149.580],
  ["M9", 194.568, 156.060],
  ["M9", 194.568, 194.940],
  ["M9", 194.568, 201.420],
  ["M9", 194.568, 246.780],
  ["M9", 194.568, 253.260],
  ["M9", 194.568, 298.620],
  ["M9", 194.568, 305.100],
  ["M9", 194.568, 343.980],
  ["M9", 194.568, 350.460],
  ["M9", 194.568, 356.940],
  ["M9", 194.568, 395.820],
  ["M9", 194.568, 402.300],
  ["M9", 200.568, 45.900],
  ["M9", 200.568, 52.380],
  ["M9", 200.568, 97.740],
  ["M9", 200.568, 104.220],
  ["M9", 200.568, 149.580],
  ["M9", 200.568, 156.060],
  ["M9", 200.568, 194.940],
  ["M9", 200.568, 201.420],
  ["M9", 200.568, 246.780],
  ["M9", 200.568, 253.260],
  ["M9", 200.568, 298.620],
  ["M9", 200.568, 305.100],
  ["M9", 200.568, 343.980],
  ["M9", 200.568, 350.460],
  ["M9", 200.568, 356.940],
  ["M9", 200.568, 395.820],
  ["M9", 200.568, 402.300],
  ["M9", 236.568, 45.900],
  ["M9", 236.568, 52.380],
  ["M9", 236.568, 97.740],
  ["M9", 236.568, 104.220],
  ["M9", 236.568, 149.580],
  ["M9", 236.568, 156.060],
  ["M9", 236.568, 194.940],
  ["M9", 236.568, 201.420],
  ["M9", 236.568, 246.780],
  ["M9", 236.568, 253.260],
  ["M9", 236.568, 298.620],
  ["M9", 236.568, 305.100],
  ["M9", 236.568, 343.980],
  ["M9", 236.568, 350.460],
  ["M9", 236.568, 356.940],
  ["M9", 236.568, 395.820],
  ["M9", 236.568, 402.300],
  ["M9", 242.568, 45.900],
  ["M9", 242.568, 52.380],
  ["M9", 242.568, 97.740],
  ["M9", 242.568, 104.220],
  ["M9", 242.568, 149.580],
  ["M9", 242.568, 156.060],
  ["M9", 242.568, 194.940],
  ["M9", 242.568, 201.420],
  ["M9", 242.568, 246.780],
  ["M9", 242.568, 253.260],
  ["M9", 242.568, 298.620],
  ["M9", 242.568, 305.100],
  ["M9", 242.568, 343.980],
  ["M9", 242.568, 350.460],
  ["M9", 242.568, 356.940],
  ["M9", 242.568, 395.820],
  ["M9", 242.568, 402.300],
  ["M9", 248.568, 45.900],
  ["M9", 248.568, 52.380],
  ["M9", 248.568, 97.740],
  ["M9", 248.568, 104.220],
  ["M9", 248.568, 149.580],
  ["M9", 248.568, 156.060],
  ["M9", 248.568, 194.940],
  ["M9", 248.568, 201.420],
  ["M9", 248.568, 246.780],
  ["M9", 248.568, 253.260],
  ["M9", 248.568, 298.620],
  ["M9", 248.568, 305.100],
  ["M9", 248.568, 343.980],
  ["M9", 248.568, 350.460],
  ["M9", 248.568, 356.940],
  ["M9", 248.568, 395.820],
  ["M9", 248.568, 402.300],
  ["M9", 290.568, 45.900],
  ["M9", 290.568, 52.380],
  ["M9", 290.568, 97.740],
  ["M9", 290.568, 104.220],
  ["M9", 290.568, 149.580],
  ["M9", 290.568, 156.060],
  ["M9", 290.568, 194.940],
  ["M9", 290.568, 201.420],
  ["M9", 290.568, 246.780],
  ["M9", 290.568, 253.260],
  ["M9", 290.568, 298.620],
  ["M9", 290.568, 305.100],
  ["M9", 290.568, 343.980],
  ["M9", 290.568, 350.460],
  ["M9", 290.568, 356.940],
  ["M9", 290.568, 395.820],
  ["M9", 290.568, 402.300],
  ["M9", 296.568, 45.900],
  ["M9", 296.568, 52.380],
  ["M9", 296.568, 97.740],
  ["M9", 296.568, 104.220],
  ["M9", 296.568, 149.580],
  ["M9", 296.568, 156.060],
  ["M9", 296.568, 194.940],
  ["M9", 296.568, 201.420],
  ["M9", 296.568, 246.780],
  ["M9", 296.568, 253.260],
  ["M9", 296.568, 298.620],
  ["M9", 296.568, 305.100],
  ["M9", 296.568, 343.980],
  ["M9", 296.568, 350.460],
  ["M9", 296.568, 356.940],
  ["M9", 296.568, 395.820],
  ["M9", 296.568, 402.300],
  ["M9", 338.568, 45.900],
  ["M9", 338.568, 52.380],
  ["M9", 338.568, 97.740],
  ["M9", 338.568, 104.220],
  ["M9", 338.568, 149.580],
  ["M9", 338.568, 156.060],
  ["M9", 338.568, 194.940],
  ["M9", 338.568, 201.420],
  ["M9", 338.568, 246.780],
  ["M9", 338.568, 253.260],
  ["M9", 338.568, 298.620],
  ["M9", 338.568, 305.100],
  ["M9", 338.568, 343.980],
  ["M9", 338.568, 350.460],
  ["M9", 338.568, 356.940],
  ["M9", 338.568, 395.820],
  ["M9", 338.568, 402.300],
  ["M9", 344.568, 45.900],
  ["M9", 344.568, 52.380],
  ["M9", 344.568, 97.740],
  ["M9", 344.568, 104.220],
  ["M9", 344.568, 149.580],
  ["M9", 344.568, 156.060],
  ["M9", 344.568, 194.940],
  ["M9", 344.568, 201.420],
  ["M9", 344.568, 246.780],
  ["M9", 344.568, 253.260],
  ["M9", 344.568, 298.620],
  ["M9", 344.568, 305.100],
  ["M9", 344.568, 343.980],
  ["M9", 344.568, 350.460],
  ["M9", 344.568, 356.940],
  ["M9", 344.568, 395.820],
  ["M9", 344.568, 402.300],
  ["M9", 350.568, 45.900],
  ["M9", 350.568, 52.380],
  ["M9", 350.568, 97.740],
  ["M9", 350.568, 104.220],
  ["M9", 350.568, 149.580],
  ["M9", 350.568, 156.060],
  ["M9", 350.568, 194.940],
  ["M9", 350.568, 201.420],
  ["M9", 350.568, 246.780],
  ["M9", 350.568, 253.260],
  ["M9", 350.568, 298.620],
  ["M9", 350.568, 305.100],
  ["M9", 350.568, 343.980],
  ["M9", 350.568, 350.460],
  ["M9", 350.568, 356.940],
  ["M9", 350.568, 395.820],
  ["M9", 350.568, 402.300],
  ["M9", 386.568, 45.900],
  ["M9", 386.568, 52.380],
  ["M9", 386.568, 97.740],
  ["M9", 386.568, 104.220],
  ["M9", 386.568, 149.580],
  ["M9", 386.568, 156.060],
  ["M9", 386.568, 194.940],
  ["M9", 386.568, 201.420],
  ["M9", 386.568, 246.780],
  ["M9", 386.568, 253.260],
  ["M9", 386.568, 298.620],
  ["M9", 386.568, 305.100],
  ["M9", 386.568, 343.980],
  ["M9", 386.568, 350.460],
  ["M9", 386.568, 356.940],
  ["M9", 386.568, 395.820],
  ["M9", 386.568, 402.300],
  ["M9", 392.568, 45.900],
  ["M9", 392.568, 52.380],
  ["M9", 392.568, 97.740],
  ["M9", 392.568, 104.220],
  ["M9", 392.568, 149.580],
  ["M9", 392.568, 156.060],
  ["M9", 392.568, 194.940],
  ["M9", 392.568, 201.420],
  ["M9", 392.568, 246.780],
  ["M9", 392.568, 253.260],
  ["M9", 392.568, 298.620],
  ["M9", 392.568, 305.100],
  ["M9", 392.568, 343.980],
  ["M9", 392.568, 350.460],
  ["M9", 392.568, 356.940],
  ["M9", 392.568, 395.820],
  ["M9", 392.568, 402.300],
  ["M9", 398.568, 45.900],
  ["M9", 398.568, 52.380],
  ["M9", 398.568, 97.740],
  ["M9", 398.568, 104.220],
  ["M9", 398.568, 149.580],
  ["M9", 398.568, 156.060],
  ["M9", 398.568, 194.940],
  ["M9", 398.568, 201.420],
  ["M9", 398.568, 246.780],
  ["M9", 398.568, 253.260],
  ["M9", 398.568, 298.620],
  ["M9", 398.568, 305.100],
  ["M9", 398.568, 343.980],
  ["M9", 398.568, 350.460],
  ["M9", 398.568, 356.940],
  ["M9", 398.568, 395.820],
  ["M9", 398.568, 402.300],
  ["M9", 440.568, 45.900],
  ["M9", 440.568, 52.380],
  ["M9", 440.568, 97.740],
  ["M9", 440.568, 104.220],
  ["M9", 440.568, 149.580],
  ["M9", 440.568, 156.060],
  ["M9", 440.568, 194.940],
  ["M9", 440.568, 201.420],
  ["M9", 440.568, 246.780],
  ["M9", 440.568, 253.260],
  ["M9", 440.568, 298.620],
  ["M9", 440.568, 305.100],
  ["M9", 440.568, 343.980],
  ["M9", 440.568, 350.460],
  ["M9", 440.568, 356.940],
  ["M9", 440.568, 395.820],
  ["M9", 440.568, 402.300],
  ["M9", 446.568, 45.900],
  ["M9", 446.568, 52.380],
  ["M9", 446.568, 97.740],
  ["M9", 446.568, 104.220],
  ["M9", 446.568, 149.580],
  ["M9", 446.568, 156.060],
  ["M9", 446.568, 194.940],
  ["M9", 446.568, 201.420],
  ["M9", 446.568, 246.780],
  ["M9", 446.568, 253.260],
  ["M9", 446.568, 298.620],
  ["M9", 446.568, 305.100],
  ["M9", 446.568, 343.980],
  ["M9", 446.568, 350.460],
  ["M9", 446.568, 356.940],
  ["M9", 446.568, 395.820],
  ["M9", 446.568, 402.300],
  ["M9", 488.568, 45.900],
  ["M9", 488.568, 52.380],
  ["M9", 488.568, 97.740],
  ["M9", 488.568, 104.220],
  ["M9", 488.568, 149.580],
  ["M9", 488.568, 156.060],
  ["M9", 488.568, 194.940],
  ["M9", 488.568, 201.420],
  ["M9", 488.568, 246.780],
  ["M9", 488.568, 253.260],
  ["M9", 488.568, 298.620],
  ["M9", 488.568, 305.100],
  ["M9", 488.568, 343.980],
  ["M9", 488.568, 350.460],
  ["M9", 488.568, 356.940],
  ["M9", 488.568, 395.820],
  ["M9", 488.568, 402.300],
  ["M9", 494.568, 45.900],
  ["M9", 494.568, 52.380],
  ["M9", 494.568, 97.740],
  ["M9", 494.568, 104.220],
  ["M9", 494.568, 149.580],
  ["M9", 494.568, 156.060],
  ["M9", 494.568, 194.940],
  ["M9", 494.568, 201.420],
  ["M9", 494.568, 246.780],
  ["M9", 494.568, 253.260],
  ["M9", 494.568, 298.620],
  ["M9", 494.568, 305.100],
  ["M9", 494.568, 343.980],
  ["M9", 494.568, 350.460],
  ["M9", 494.568, 356.940],
  ["M9", 494.568, 395.820],
  ["M9", 494.568, 402.300],
  ["M9", 500.568, 45.900],
  ["M9", 500.568, 52.380],
  ["M9", 500.568, 97.740],
  ["M9", 500.568, 104.220],
  ["M9", 500.568, 149.580],
  ["M9", 500.568, 156.060],
  ["M9", 500.568, 194.940],
  ["M9", 500.568, 201.420],
  ["M9", 500.568, 246.780],
  ["M9", 500.568, 253.260],
  ["M9", 500.568, 298.620],
  ["M9", 500.568, 305.100],
  ["M9", 500.568, 343.980],
  ["M9", 500.568, 350.460],
  ["M9", 500.568, 356.940],
  ["M9", 500.568, 395.820],
  ["M9", 500.568, 402.300],
]
