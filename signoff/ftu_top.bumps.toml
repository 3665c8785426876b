# bump feed points of ftu_top, written by scripts/ir_sources.py bumps: 16 um pads on one 50 um array, the rails alternating
[power]
sources.VDD = [
  ["M9", 23.636, 36.180],
  ["M9", 23.636, 42.660],
  ["M9", 23.636, 133.380],
  ["M9", 23.636, 139.860],
  ["M9", 23.636, 237.060],
  ["M9", 23.636, 243.540],
  ["M9", 23.636, 334.260],
  ["M9", 23.636, 340.740],
  ["M9", 29.636, 36.180],
  ["M9", 29.636, 42.660],
  ["M9", 29.636, 133.380],
  ["M9", 29.636, 139.860],
  ["M9", 29.636, 237.060],
  ["M9", 29.636, 243.540],
  ["M9", 29.636, 334.260],
  ["M9", 29.636, 340.740],
  ["M9", 35.636, 36.180],
  ["M9", 35.636, 42.660],
  ["M9", 35.636, 133.380],
  ["M9", 35.636, 139.860],
  ["M9", 35.636, 237.060],
  ["M9", 35.636, 243.540],
  ["M9", 35.636, 334.260],
  ["M9", 35.636, 340.740],
  ["M9", 77.636, 81.540],
  ["M9", 77.636, 88.020],
  ["M9", 77.636, 94.500],
  ["M9", 77.636, 185.220],
  ["M9", 77.636, 191.700],
  ["M9", 77.636, 282.420],
  ["M9", 77.636, 288.900],
  ["M9", 77.636, 386.100],
  ["M9", 77.636, 392.580],
  ["M9", 83.636, 81.540],
  ["M9", 83.636, 88.020],
  ["M9", 83.636, 94.500],
  ["M9", 83.636, 185.220],
  ["M9", 83.636, 191.700],
  ["M9", 83.636, 282.420],
  ["M9", 83.636, 288.900],
  ["M9", 83.636, 386.100],
  ["M9", 83.636, 392.580],
  ["M9", 125.636, 36.180],
  ["M9", 125.636, 42.660],
  ["M9", 125.636, 133.380],
  ["M9", 125.636, 139.860],
  ["M9", 125.636, 237.060],
  ["M9", 125.636, 243.540],
  ["M9", 125.636, 334.260],
  ["M9", 125.636, 340.740],
  ["M9", 131.636, 36.180],
  ["M9", 131.636, 42.660],
  ["M9", 131.636, 133.380],
  ["M9", 131.636, 139.860],
  ["M9", 131.636, 237.060],
  ["M9", 131.636, 243.540],
  ["M9", 131.636, 334.260],
  ["M9", 131.636, 340.740],
  ["M9", 137.636, 36.180],
  ["M9", 137.636, 42.660],
  ["M9", 137.636, 133.380],
  ["M9", 137.636, 139.860],
  ["M9", 137.636, 237.060],
  ["M9", 137.636, 243.540],
  ["M9", 137.636, 334.260],
  ["M9", 137.636, 340.740],
  ["M9", 173.636, 81.540],
  ["M9", 173.636, 88.020],
  ["M9", 173.636, 94.500],
  ["M9", 173.636, 185.220],
  ["M9", 173.636, 191.700],
  ["M9", 173.636, 282.420],
  ["M9", 173.636, 288.900],
  ["M9", 173.636, 386.100],
  ["M9", 173.636, 392.580],
  ["M9", 179.636, 81.540],
  ["M9", 179.636, 88.020],
  ["M9", 179.636, 94.500],
  ["M9", 179.636, 185.220],
  ["M9", 179.636, 191.700],
  ["M9", 179.636, 282.420],
  ["M9", 179.636, 288.900],
  ["M9", 179.636, 386.100],
  ["M9", 179.636, 392.580],
  ["M9", 185.636, 81.540],
  ["M9", 185.636, 88.020],
  ["M9", 185.636, 94.500],
  ["M9", 185.636, 185.220],
  ["M9", 185.636, 191.700],
  ["M9", 185.636, 282.420],
  ["M9", 185.636, 288.900],
  ["M9", 185.636, 386.100],
  ["M9", 185.636, 392.580],
  ["M9", 227.636, 36.180],
  ["M9", 227.636, 42.660],
  ["M9", 227.636, 133.380],
  ["M9", 227.636, 139.860],
  ["M9", 227.636, 237.060],
  ["M9", 227.636, 243.540],
  ["M9", 227.636, 334.260],
  ["M9", 227.636, 340.740],
  ["M9", 233.636, 36.180],
  ["M9", 233.636, 42.660],
  ["M9", 233.636, 133.380],
  ["M9", 233.636, 139.860],
  ["M9", 233.636, 237.060],
  ["M9", 233.636, 243.540],
  ["M9", 233.636, 334.260],
  ["M9", 233.636, 340.740],
  ["M9", 275.636, 81.540],
  ["M9", 275.636, 88.020],
  ["M9", 275.636, 94.500],
  ["M9", 275.636, 185.220],
  ["M9", 275.636, 191.700],
  ["M9", 275.636, 282.420],
  ["M9", 275.636, 288.900],
  ["M9", 275.636, 386.100],
  ["M9", 275.636, 392.580],
  ["M9", 281.636, 81.540],
  ["M9", 281.636, 88.020],
  ["M9", 281.636, 94.500],
  ["M9", 281.636, 185.220],
  ["M9", 281.636, 191.700],
  ["M9", 281.636, 282.420],
  ["M9", 281.636, 288.900],
  ["M9", 281.636, 386.100],
  ["M9", 281.636, 392.580],
  ["M9", 287.636, 81.540],
  ["M9", 287.636, 88.020],
  ["M9", 287.636, 94.500],
  ["M9", 287.636, 185.220],
  ["M9", 287.636, 191.700],
  ["M9", 287.636, 282.420],
  ["M9", 287.636, 288.900],
  ["M9", 287.636, 386.100],
  ["M9", 287.636, 392.580],
  ["M9", 323.636, 36.180],
  ["M9", 323.636, 42.660],
  ["M9", 323.636, 133.380],
  ["M9", 323.636, 139.860],
  ["M9", 323.636, 237.060],
  ["M9", 323.636, 243.540],
  ["M9", 323.636, 334.260],
  ["M9", 323.636, 340.740],
  ["M9", 329.636, 36.180],
  ["M9", 329.636, 42.660],
  ["M9", 329.636, 133.380],
  ["M9", 329.636, 139.860],
  ["M9", 329.636, 237.060],
  ["M9", 329.636, 243.540],
  ["M9", 329.636, 334.260],
  ["M9", 329.636, 340.740],
  ["M9", 335.636, 36.180],
  ["M9", 335.636, 42.660],
  ["M9", 335.636, 133.380],
  ["M9", 335.636, 139.860],
  ["M9", 335.636, 237.060],
  ["M9", 335.636, 243.540],
  ["M9", 335.636, 334.260],
  ["M9", 335.636, 340.740],
  ["M9", 377.636, 81.540],
  ["M9", 377.636, 88.020],
  ["M9", 377.636, 94.500],
  ["M9", 377.636, 185.220],
  ["M9", 377.636, 191.700],
  ["M9", 377.636, 282.420],
  ["M9", 377.636, 288.900],
  ["M9", 377.636, 386.100],
  ["M9", 377.636, 392.580],
  ["M9", 383.636, 81.540],
  ["M9", 383.636, 88.020],
  ["M9", 383.636, 94.500],
  ["M9", 383.636, 185.220],
  ["M9", 383.636, 191.700],
  ["M9", 383.636, 282.420],
  ["M9", 383.636, 288.900],
  ["M9", 383.636, 386.100],
  ["M9", 383.636, 392.580],
  ["M9", 425.636, 36.180],
  ["M9", 425.636, 42.660],
  ["M9", 425.636, 133.380],
  ["M9", 425.636, 139.860],
  ["M9", 425.636, 237.060],
  ["M9", 425.636, 243.540],
  ["M9", 425.636, 334.260],
  ["M9", 425.636, 340.740],
  ["M9", 431.636, 36.180],
  ["M9", 431.636, 42.660],
  ["M9", 431.636, 133.380],
  ["M9", 431.636, 139.860],
  ["M9", 431.636, 237.060],
  ["M9", 431.636, 243.540],
  ["M9", 431.636, 334.260],
  ["M9", 431.636, 340.740],
  ["M9", 437.636, 36.180],
  ["M9", 437.636, 42.660],
  ["M9", 437.636, 133.380],
  ["M9", 437.636, 139.860],
  ["M9", 437.636, 237.060],
  ["M9", 437.636, 243.540],
  ["M9", 437.636, 334.260],
  ["M9", 437.636, 340.740],
  ["M9", 473.636, 81.540],
  ["M9", 473.636, 88.020],
  ["M9", 473.636, 94.500],
  ["M9", 473.636, 185.220],
  ["M9", 473.636, 191.700],
  ["M9", 473.636, 282.420],
  ["M9", 473.636, 288.900],
  ["M9", 473.636, 386.100],
  ["M9", 473.636, 392.580],
  ["M9", 479.636, 81.540],
  ["M9", 479.636, 88.020],
  ["M9", 479.636, 94.500],
  ["M9", 479.636, 185.220],
  ["M9", 479.636, 191.700],
  ["M9", 479.636, 282.420],
  ["M9", 479.636, 288.900],
  ["M9", 479.636, 386.100],
  ["M9", 479.636, 392.580],
  ["M9", 485.636, 81.540],
  ["M9", 485.636, 88.020],
  ["M9", 485.636, 94.500],
  ["M9", 485.636, 185.220],
  ["M9", 485.636, 191.700],
  ["M9", 485.636, 282.420],
  ["M9", 485.636, 288.900],
  ["M9", 485.636, 386.100],
  ["M9", 485.636, 392.580],
]
sources.VSS = [
  ["M9", 26.636, 84.780],
  ["M9", 26.636, 91.260],
  ["M9", 26.636, 181.980],
  ["M9", 26.636, 188.460],
  ["M9", 26.636, 285.660],
  ["M9", 26.636, 292.140],
  ["M9", 26.636, 382.860],
  ["M9", 26.636, 389.340],
  ["M9", 32.636, 84.780],
  ["M9", 32.636, 91.260],
  ["M9", 32.636, 181.980],
  ["M9", 32.636, 188.460],
  ["M9", 32.636, 285.660],
  ["M9", 32.636, 292.140],
  ["M9", 32.636, 382.860],
  ["M9", 32.636, 389.340],
  ["M9", 74.636, 32.940],
  ["M9", 74.636, 39.420],
  ["M9", 74.636, 136.620],
  ["M9", 74.636, 143.100],
  ["M9", 74.636, 233.820],
  ["M9", 74.636, 240.300],
  ["M9", 74.636, 331.020],
  ["M9", 74.636, 337.500],
  ["M9", 74.636, 343.980],
  ["M9", 80.636, 32.940],
  ["M9", 80.636, 39.420],
  ["M9", 80.636, 136.620],
  ["M9", 80.636, 143.100],
  ["M9", 80.636, 233.820],
  ["M9", 80.636, 240.300],
  ["M9", 80.636, 331.020],
  ["M9", 80.636, 337.500],
  ["M9", 80.636, 343.980],
  ["M9", 86.636, 32.940],
  ["M9", 86.636, 39.420],
  ["M9", 86.636, 136.620],
  ["M9", 86.636, 143.100],
  ["M9", 86.636, 233.820],
  ["M9", 86.636, 240.300],
  ["M9", 86.636, 331.020],
  ["M9", 86.636, 337.500],
  ["M9", 86.636, 343.980],
  ["M9", 128.636, 84.780],
  ["M9", 128.636, 91.260],
  ["M9", 128.636, 181.980],
  ["M9", 128.636, 188.460],
  ["M9", 128.636, 285.660],
  ["M9", 128.636, 292.140],
  ["M9", 128.636, 382.860],
  ["M9", 128.636, 389.340],
  ["M9", 134.636, 84.780],
  ["M9", 134.636, 91.260],
  ["M9", 134.636, 181.980],
  ["M9", 134.636, 188.460],
  ["M9", 134.636, 285.660],
  ["M9", 134.636, 292.140],
  ["M9", 134.636, 382.860],
  ["M9", 134.636, 389.340],
  ["M9", 176.636, 32.940],
  ["M9", 176.636, 39.420],
  ["M9", 176.636, 136.620],
  ["M9", 176.636, 143.100],
  ["M9", 176.636, 233.820],
  ["M9", 176.636, 240.300],
  ["M9", 176.636, 331.020],
  ["M9", 176.636, 337.500],
  ["M9", 176.636, 343.980],
  ["M9", 182.636, 32.940],
  ["M9", 182.636, 39.420],
  ["M9", 182.636, 136.620],
  ["M9", 182.636, 143.100],
  ["M9", 182.636, 233.820],
  ["M9", 182.636, 240.300],
  ["M9", 182.636, 331.020],
  ["M9", 182.636, 337.500],
  ["M9", 182.636, 343.980],
  ["M9", 224.636, 84.780],
  ["M9", 224.636, 91.260],
  ["M9", 224.636, 181.980],
  ["M9", 224.636, 188.460],
  ["M9", 224.636, 285.660],
  ["M9", 224.636, 292.140],
  ["M9", 224.636, 382.860],
  ["M9", 224.636, 389.340],
  ["M9", 230.636, 84.780],
  ["M9", 230.636, 91.260],
  ["M9", 230.636, 181.980],
  ["M9", 230.636, 188.460],
  ["M9", 230.636, 285.660],
  ["M9", 230.636, 292.140],
  ["M9", 230.636, 382.860],
  ["M9", 230.636, 389.340],
  ["M9", 236.636, 84.780],
  ["M9", 236.636, 91.260],
  ["M9", 236.636, 181.980],
  ["M9", 236.636, 188.460],
  ["M9", 236.636, 285.660],
  ["M9", 236.636, 292.140],
  ["M9", 236.636, 382.860],
  ["M9", 236.636, 389.340],
  ["M9", 278.636, 32.940],
  ["M9", 278.636, 39.420],
  ["M9", 278.636, 136.620],
  ["M9", 278.636, 143.100],
  ["M9", 278.636, 233.820],
  ["M9", 278.636, 240.300],
  ["M9", 278.636, 331.020],
  ["M9", 278.636, 337.500],
  ["M9", 278.636, 343.980],
  ["M9", 284.636, 32.940],
  ["M9", 284.636, 39.420],
  ["M9", 284.636, 136.620],
  ["M9", 284.636, 143.100],
  ["M9", 284.636, 233.820],
  ["M9", 284.636, 240.300],
  ["M9", 284.636, 331.020],
  ["M9", 284.636, 337.500],
  ["M9", 284.636, 343.980],
  ["M9", 326.636, 84.780],
  ["M9", 326.636, 91.260],
  ["M9", 326.636, 181.980],
  ["M9", 326.636, 188.460],
  ["M9", 326.636, 285.660],
  ["M9", 326.636, 292.140],
  ["M9", 326.636, 382.860],
  ["M9", 326.636, 389.340],
  ["M9", 332.636, 84.780],
  ["M9", 332.636, 91.260],
  ["M9", 332.636, 181.980],
  ["M9", 332.636, 188.460],
  ["M9", 332.636, 285.660],
  ["M9", 332.636, 292.140],
  ["M9", 332.636, 382.860],
  ["M9", 332.636, 389.340],
  ["M9", 374.636, 32.940],
  ["M9", 374.636, 39.420],
  ["M9", 374.636, 136.620],
  ["M9", 374.636, 143.100],
  ["M9", 374.636, 233.820],
  ["M9", 374.636, 240.300],
  ["M9", 374.636, 331.020],
  ["M9", 374.636, 337.500],
  ["M9", 374.636, 343.980],
  ["M9", 380.636, 32.940],
  ["M9", 380.636, 39.420],
  ["M9", 380.636, 136.620],
  ["M9", 380.636, 143.100],
  ["M9", 380.636, 233.820],
  ["M9", 380.636, 240.300],
  ["M9", 380.636, 331.020],
  ["M9", 380.636, 337.500],
  ["M9", 380.636, 343.980],
  ["M9", 386.636, 32.940],
  ["M9", 386.636, 39.420],
  ["M9", 386.636, 136.620],
  ["M9", 386.636, 143.100],
  ["M9", 386.636, 233.820],
  ["M9", 386.636, 240.300],
  ["M9", 386.636, 331.020],
  ["M9", 386.636, 337.500],
  ["M9", 386.636, 343.980],
  ["M9", 428.636, 84.780],
  ["M9", 428.636, 91.260],
  ["M9", 428.636, 181.980],
  ["M9", 428.636, 188.460],
  ["M9", 428.636, 285.660],
  ["M9", 428.636, 292.140],
  ["M9", 428.636, 382.860],
  ["M9", 428.636, 389.340],
  ["M9", 434.636, 84.780],
  ["M9", 434.636, 91.260],
  ["M9", 434.636, 181.980],
  ["M9", 434.636, 188.460],
  ["M9", 434.636, 285.660],
  ["M9", 434.636, 292.140],
  ["M9", 434.636, 382.860],
  ["M9", 434.636, 389.340],
  ["M9", 476.636, 32.940],
  ["M9", 476.636, 39.420],
  ["M9", 476.636, 136.620],
  ["M9", 476.636, 143.100],
  ["M9", 476.636, 233.820],
  ["M9", 476.636, 240.300],
  ["M9", 476.636, 331.020],
  ["M9", 476.636, 337.500],
  ["M9", 476.636, 343.980],
  ["M9", 482.636, 32.940],
  ["M9", 482.636, 39.420],
  ["M9", 482.636, 136.620],
  ["M9", 482.636, 143.100],
  ["M9", 482.636, 233.820],
  ["M9", 482.636, 240.300],
  ["M9", 482.636, 331.020],
  ["M9", 482.636, 337.500],
  ["M9", 482.636, 343.980],
]
