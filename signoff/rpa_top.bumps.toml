# Written by flow/bumps.tcl from the top's final layout (make bumps).
[power]
sources.VDD = [["M9", 28.280, 19.000], ["M9", 28.280, 25.000], ["M9", 28.280, 31.000], ["M9", 17.480, 19.000], ["M9", 17.480, 25.000], ["M9", 17.480, 31.000], ["M9", 28.280, 69.000], ["M9", 28.280, 75.000], ["M9", 28.280, 81.000], ["M9", 17.480, 69.000], ["M9", 17.480, 75.000], ["M9", 17.480, 81.000], ["M9", 28.280, 119.000], ["M9", 28.280, 125.000], ["M9", 28.280, 131.000], ["M9", 17.480, 119.000], ["M9", 17.480, 125.000], ["M9", 17.480, 131.000], ["M9", 28.280, 169.000], ["M9", 28.280, 175.000], ["M9", 28.280, 181.000], ["M9", 17.480, 169.000], ["M9", 17.480, 175.000], ["M9", 17.480, 181.000], ["M9", 82.280, 19.000], ["M9", 82.280, 25.000], ["M9", 82.280, 31.000], ["M9", 71.480, 19.000], ["M9", 71.480, 25.000], ["M9", 71.480, 31.000], ["M9", 82.280, 69.000], ["M9", 82.280, 75.000], ["M9", 82.280, 81.000], ["M9", 71.480, 69.000], ["M9", 71.480, 75.000], ["M9", 71.480, 81.000], ["M9", 82.280, 119.000], ["M9", 82.280, 125.000], ["M9", 82.280, 131.000], ["M9", 71.480, 119.000], ["M9", 71.480, 125.000], ["M9", 71.480, 131.000], ["M9", 82.280, 169.000], ["M9", 82.280, 175.000], ["M9", 82.280, 181.000], ["M9", 71.480, 169.000], ["M9", 71.480, 175.000], ["M9", 71.480, 181.000], ["M9", 125.480, 19.000], ["M9", 125.480, 25.000], ["M9", 125.480, 31.000], ["M9", 125.480, 69.000], ["M9", 125.480, 75.000], ["M9", 125.480, 81.000], ["M9", 125.480, 119.000], ["M9", 125.480, 125.000], ["M9", 125.480, 131.000], ["M9", 125.480, 169.000], ["M9", 125.480, 175.000], ["M9", 125.480, 181.000], ["M9", 179.480, 19.000], ["M9", 179.480, 25.000], ["M9", 179.480, 31.000], ["M9", 168.680, 19.000], ["M9", 168.680, 25.000], ["M9", 168.680, 31.000], ["M9", 179.480, 69.000], ["M9", 179.480, 75.000], ["M9", 179.480, 81.000], ["M9", 168.680, 69.000], ["M9", 168.680, 75.000], ["M9", 168.680, 81.000], ["M9", 179.480, 119.000], ["M9", 179.480, 125.000], ["M9", 179.480, 131.000], ["M9", 168.680, 119.000], ["M9", 168.680, 125.000], ["M9", 168.680, 131.000], ["M9", 179.480, 169.000], ["M9", 179.480, 175.000], ["M9", 179.480, 181.000], ["M9", 168.680, 169.000], ["M9", 168.680, 175.000], ["M9", 168.680, 181.000], ["M9", 222.680, 19.000], ["M9", 222.680, 25.000], ["M9", 222.680, 31.000], ["M9", 222.680, 69.000], ["M9", 222.680, 75.000], ["M9", 222.680, 81.000], ["M9", 222.680, 119.000], ["M9", 222.680, 125.000], ["M9", 222.680, 131.000], ["M9", 222.680, 169.000], ["M9", 222.680, 175.000], ["M9", 222.680, 181.000], ["M9", 276.680, 19.000], ["M9", 276.680, 25.000], ["M9", 276.680, 31.000], ["M9", 276.680, 69.000], ["M9", 276.680, 75.000], ["M9", 276.680, 81.000], ["M9", 276.680, 119.000], ["M9", 276.680, 125.000], ["M9", 276.680, 131.000], ["M9", 276.680, 169.000], ["M9", 276.680, 175.000], ["M9", 276.680, 181.000], ["M9", 330.680, 19.000], ["M9", 330.680, 25.000], ["M9", 330.680, 31.000], ["M9", 319.880, 19.000], ["M9", 319.880, 25.000], ["M9", 319.880, 31.000], ["M9", 330.680, 69.000], ["M9", 330.680, 75.000], ["M9", 330.680, 81.000], ["M9", 319.880, 69.000], ["M9", 319.880, 75.000], ["M9", 319.880, 81.000], ["M9", 330.680, 119.000], ["M9", 330.680, 125.000], ["M9", 330.680, 131.000], ["M9", 319.880, 119.000], ["M9", 319.880, 125.000], ["M9", 319.880, 131.000], ["M9", 330.680, 169.000], ["M9", 330.680, 175.000], ["M9", 330.680, 181.000], ["M9", 319.880, 169.000], ["M9", 319.880, 175.000], ["M9", 319.880, 181.000], ["M9", 373.880, 19.000], ["M9", 373.880, 25.000], ["M9", 373.880, 31.000], ["M9", 373.880, 69.000], ["M9", 373.880, 75.000], ["M9", 373.880, 81.000], ["M9", 373.880, 119.000], ["M9", 373.880, 125.000], ["M9", 373.880, 131.000], ["M9", 373.880, 169.000], ["M9", 373.880, 175.000], ["M9", 373.880, 181.000], ["M9", 427.880, 19.000], ["M9", 427.880, 25.000], ["M9", 427.880, 31.000], ["M9", 417.080, 19.000], ["M9", 417.080, 25.000], ["M9", 417.080, 31.000], ["M9", 427.880, 69.000], ["M9", 427.880, 75.000], ["M9", 427.880, 81.000], ["M9", 417.080, 69.000], ["M9", 417.080, 75.000], ["M9", 417.080, 81.000], ["M9", 427.880, 119.000], ["M9", 427.880, 125.000], ["M9", 427.880, 131.000], ["M9", 417.080, 119.000], ["M9", 417.080, 125.000], ["M9", 417.080, 131.000], ["M9", 427.880, 169.000], ["M9", 427.880, 175.000], ["M9", 427.880, 181.000], ["M9", 417.080, 169.000], ["M9", 417.080, 175.000], ["M9", 417.080, 181.000]]
sources.VSS = [["M9", 47.280, 44.000], ["M9", 47.280, 50.000], ["M9", 47.280, 56.000], ["M9", 47.280, 94.000], ["M9", 47.280, 100.000], ["M9", 47.280, 106.000], ["M9", 47.280, 144.000], ["M9", 47.280, 150.000], ["M9", 47.280, 156.000], ["M9", 47.280, 194.000], ["M9", 47.280, 200.000], ["M9", 47.280, 206.000], ["M9", 101.280, 44.000], ["M9", 101.280, 50.000], ["M9", 101.280, 56.000], ["M9", 101.280, 94.000], ["M9", 101.280, 100.000], ["M9", 101.280, 106.000], ["M9", 101.280, 144.000], ["M9", 101.280, 150.000], ["M9", 101.280, 156.000], ["M9", 101.280, 194.000], ["M9", 101.280, 200.000], ["M9", 101.280, 206.000], ["M9", 155.280, 44.000], ["M9", 155.280, 50.000], ["M9", 155.280, 56.000], ["M9", 144.480, 44.000], ["M9", 144.480, 50.000], ["M9", 144.480, 56.000], ["M9", 155.280, 94.000], ["M9", 155.280, 100.000], ["M9", 155.280, 106.000], ["M9", 144.480, 94.000], ["M9", 144.480, 100.000], ["M9", 144.480, 106.000], ["M9", 155.280, 144.000], ["M9", 155.280, 150.000], ["M9", 155.280, 156.000], ["M9", 144.480, 144.000], ["M9", 144.480, 150.000], ["M9", 144.480, 156.000], ["M9", 155.280, 194.000], ["M9", 155.280, 200.000], ["M9", 155.280, 206.000], ["M9", 144.480, 194.000], ["M9", 144.480, 200.000], ["M9", 144.480, 206.000], ["M9", 198.480, 44.000], ["M9", 198.480, 50.000], ["M9", 198.480, 56.000], ["M9", 198.480, 94.000], ["M9", 198.480, 100.000], ["M9", 198.480, 106.000], ["M9", 198.480, 144.000], ["M9", 198.480, 150.000], ["M9", 198.480, 156.000], ["M9", 198.480, 194.000], ["M9", 198.480, 200.000], ["M9", 198.480, 206.000], ["M9", 252.480, 44.000], ["M9", 252.480, 50.000], ["M9", 252.480, 56.000], ["M9", 252.480, 94.000], ["M9", 252.480, 100.000], ["M9", 252.480, 106.000], ["M9", 252.480, 144.000], ["M9", 252.480, 150.000], ["M9", 252.480, 156.000], ["M9", 252.480, 194.000], ["M9", 252.480, 200.000], ["M9", 252.480, 206.000], ["M9", 306.480, 44.000], ["M9", 306.480, 50.000], ["M9", 306.480, 56.000], ["M9", 295.680, 44.000], ["M9", 295.680, 50.000], ["M9", 295.680, 56.000], ["M9", 306.480, 94.000], ["M9", 306.480, 100.000], ["M9", 306.480, 106.000], ["M9", 295.680, 94.000], ["M9", 295.680, 100.000], ["M9", 295.680, 106.000], ["M9", 306.480, 144.000], ["M9", 306.480, 150.000], ["M9", 306.480, 156.000], ["M9", 295.680, 144.000], ["M9", 295.680, 150.000], ["M9", 295.680, 156.000], ["M9", 306.480, 194.000], ["M9", 306.480, 200.000], ["M9", 306.480, 206.000], ["M9", 295.680, 194.000], ["M9", 295.680, 200.000], ["M9", 295.680, 206.000], ["M9", 349.680, 44.000], ["M9", 349.680, 50.000], ["M9", 349.680, 56.000], ["M9", 349.680, 94.000], ["M9", 349.680, 100.000], ["M9", 349.680, 106.000], ["M9", 349.680, 144.000], ["M9", 349.680, 150.000], ["M9", 349.680, 156.000], ["M9", 349.680, 194.000], ["M9", 349.680, 200.000], ["M9", 349.680, 206.000], ["M9", 403.680, 44.000], ["M9", 403.680, 50.000], ["M9", 403.680, 56.000], ["M9", 392.880, 44.000], ["M9", 392.880, 50.000], ["M9", 392.880, 56.000], ["M9", 403.680, 94.000], ["M9", 403.680, 100.000], ["M9", 403.680, 106.000], ["M9", 392.880, 94.000], ["M9", 392.880, 100.000], ["M9", 392.880, 106.000], ["M9", 403.680, 144.000], ["M9", 403.680, 150.000], ["M9", 403.680, 156.000], ["M9", 392.880, 144.000], ["M9", 392.880, 150.000], ["M9", 392.880, 156.000], ["M9", 403.680, 194.000], ["M9", 403.680, 200.000], ["M9", 403.680, 206.000], ["M9", 392.880, 194.000], ["M9", 392.880, 200.000], ["M9", 392.880, 206.000]]
