# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 31.889, 33.180], ["M9", 31.889, 35.180], ["M9", 31.889, 37.180], ["M9", 31.889, 39.180], ["M9", 31.889, 41.180], ["M9", 31.889, 43.180], ["M9", 31.889, 45.180], ["M9", 31.889, 47.180], ["M9", 31.889, 49.180], ["M9", 37.889, 33.180], ["M9", 37.889, 35.180], ["M9", 37.889, 37.180], ["M9", 37.889, 39.180], ["M9", 37.889, 41.180], ["M9", 37.889, 43.180], ["M9", 37.889, 45.180], ["M9", 37.889, 47.180], ["M9", 37.889, 49.180], ["M9", 43.889, 33.180], ["M9", 43.889, 35.180], ["M9", 43.889, 37.180], ["M9", 43.889, 39.180], ["M9", 43.889, 41.180], ["M9", 43.889, 43.180], ["M9", 43.889, 45.180], ["M9", 43.889, 47.180], ["M9", 43.889, 49.180], ["M9", 31.889, 83.180], ["M9", 31.889, 85.180], ["M9", 31.889, 87.180], ["M9", 31.889, 89.180], ["M9", 31.889, 91.180], ["M9", 31.889, 93.180], ["M9", 31.889, 95.180], ["M9", 31.889, 97.180], ["M9", 31.889, 99.180], ["M9", 37.889, 83.180], ["M9", 37.889, 85.180], ["M9", 37.889, 87.180], ["M9", 37.889, 89.180], ["M9", 37.889, 91.180], ["M9", 37.889, 93.180], ["M9", 37.889, 95.180], ["M9", 37.889, 97.180], ["M9", 37.889, 99.180], ["M9", 43.889, 83.180], ["M9", 43.889, 85.180], ["M9", 43.889, 87.180], ["M9", 43.889, 89.180], ["M9", 43.889, 91.180], ["M9", 43.889, 93.180], ["M9", 43.889, 95.180], ["M9", 43.889, 97.180], ["M9", 43.889, 99.180], ["M9", 31.889, 133.180], ["M9", 31.889, 135.180], ["M9", 31.889, 137.180], ["M9", 31.889, 139.180], ["M9", 31.889, 141.180], ["M9", 31.889, 143.180], ["M9", 31.889, 145.180], ["M9", 31.889, 147.180], ["M9", 31.889, 149.180], ["M9", 37.889, 133.180], ["M9", 37.889, 135.180], ["M9", 37.889, 137.180], ["M9", 37.889, 139.180], ["M9", 37.889, 141.180], ["M9", 37.889, 143.180], ["M9", 37.889, 145.180], ["M9", 37.889, 147.180], ["M9", 37.889, 149.180], ["M9", 43.889, 133.180], ["M9", 43.889, 135.180], ["M9", 43.889, 137.180], ["M9", 43.889, 139.180], ["M9", 43.889, 141.180], ["M9", 43.889, 143.180], ["M9", 43.889, 145.180], ["M9", 43.889, 147.180], ["M9", 43.889, 149.180], ["M9", 31.889, 183.180], ["M9", 31.889, 185.180], ["M9", 31.889, 187.180], ["M9", 31.889, 189.180], ["M9", 31.889, 191.180], ["M9", 31.889, 193.180], ["M9", 31.889, 195.180], ["M9", 31.889, 197.180], ["M9", 31.889, 199.180], ["M9", 37.889, 183.180], ["M9", 37.889, 185.180], ["M9", 37.889, 187.180], ["M9", 37.889, 189.180], ["M9", 37.889, 191.180], ["M9", 37.889, 193.180], ["M9", 37.889, 195.180], ["M9", 37.889, 197.180], ["M9", 37.889, 199.180], ["M9", 43.889, 183.180], ["M9", 43.889, 185.180], ["M9", 43.889, 187.180], ["M9", 43.889, 189.180], ["M9", 43.889, 191.180], ["M9", 43.889, 193.180], ["M9", 43.889, 195.180], ["M9", 43.889, 197.180], ["M9", 43.889, 199.180], ["M9", 81.889, 33.180], ["M9", 81.889, 35.180], ["M9", 81.889, 37.180], ["M9", 81.889, 39.180], ["M9", 81.889, 41.180], ["M9", 81.889, 43.180], ["M9", 81.889, 45.180], ["M9", 81.889, 47.180], ["M9", 81.889, 49.180], ["M9", 87.889, 33.180], ["M9", 87.889, 35.180], ["M9", 87.889, 37.180], ["M9", 87.889, 39.180], ["M9", 87.889, 41.180], ["M9", 87.889, 43.180], ["M9", 87.889, 45.180], ["M9", 87.889, 47.180], ["M9", 87.889, 49.180], ["M9", 93.889, 33.180], ["M9", 93.889, 35.180], ["M9", 93.889, 37.180], ["M9", 93.889, 39.180], ["M9", 93.889, 41.180], ["M9", 93.889, 43.180], ["M9", 93.889, 45.180], ["M9", 93.889, 47.180], ["M9", 93.889, 49.180], ["M9", 81.889, 83.180], ["M9", 81.889, 85.180], ["M9", 81.889, 87.180], ["M9", 81.889, 89.180], ["M9", 81.889, 91.180], ["M9", 81.889, 93.180], ["M9", 81.889, 95.180], ["M9", 81.889, 97.180], ["M9", 81.889, 99.180], ["M9", 87.889, 83.180], ["M9", 87.889, 85.180], ["M9", 87.889, 87.180], ["M9", 87.889, 89.180], ["M9", 87.889, 91.180], ["M9", 87.889, 93.180], ["M9", 87.889, 95.180], ["M9", 87.889, 97.180], ["M9", 87.889, 99.180], ["M9", 93.889, 83.180], ["M9", 93.889, 85.180], ["M9", 93.889, 87.180], ["M9", 93.889, 89.180], ["M9", 93.889, 91.180], ["M9", 93.889, 93.180], ["M9", 93.889, 95.180], ["M9", 93.889, 97.180], ["M9", 93.889, 99.180], ["M9", 81.889, 133.180], ["M9", 81.889, 135.180], ["M9", 81.889, 137.180], ["M9", 81.889, 139.180], ["M9", 81.889, 141.180], ["M9", 81.889, 143.180], ["M9", 81.889, 145.180], ["M9", 81.889, 147.180], ["M9", 81.889, 149.180], ["M9", 87.889, 133.180], ["M9", 87.889, 135.180], ["M9", 87.889, 137.180], ["M9", 87.889, 139.180], ["M9", 87.889, 141.180], ["M9", 87.889, 143.180], ["M9", 87.889, 145.180], ["M9", 87.889, 147.180], ["M9", 87.889, 149.180], ["M9", 93.889, 133.180], ["M9", 93.889, 135.180], ["M9", 93.889, 137.180], ["M9", 93.889, 139.180], ["M9", 93.889, 141.180], ["M9", 93.889, 143.180], ["M9", 93.889, 145.180], ["M9", 93.889, 147.180], ["M9", 93.889, 149.180], ["M9", 81.889, 183.180], ["M9", 81.889, 185.180], ["M9", 81.889, 187.180], ["M9", 81.889, 189.180], ["M9", 81.889, 191.180], ["M9", 81.889, 193.180], ["M9", 81.889, 195.180], ["M9", 81.889, 197.180], ["M9", 81.889, 199.180], ["M9", 87.889, 183.180], ["M9", 87.889, 185.180], ["M9", 87.889, 187.180], ["M9", 87.889, 189.180], ["M9", 87.889, 191.180], ["M9", 87.889, 193.180], ["M9", 87.889, 195.180], ["M9", 87.889, 197.180], ["M9", 87.889, 199.180], ["M9", 93.889, 183.180], ["M9", 93.889, 185.180], ["M9", 93.889, 187.180], ["M9", 93.889, 189.180], ["M9", 93.889, 191.180], ["M9", 93.889, 193.180], ["M9", 93.889, 195.180], ["M9", 93.889, 197.180], ["M9", 93.889, 199.180], ["M9", 131.889, 33.180], ["M9", 131.889, 35.180], ["M9", 131.889, 37.180], ["M9", 131.889, 39.180], ["M9", 131.889, 41.180], ["M9", 131.889, 43.180], ["M9", 131.889, 45.180], ["M9", 131.889, 47.180], ["M9", 131.889, 49.180], ["M9", 137.889, 33.180], ["M9", 137.889, 35.180], ["M9", 137.889, 37.180], ["M9", 137.889, 39.180], ["M9", 137.889, 41.180], ["M9", 137.889, 43.180], ["M9", 137.889, 45.180], ["M9", 137.889, 47.180], ["M9", 137.889, 49.180], ["M9", 143.889, 33.180], ["M9", 143.889, 35.180], ["M9", 143.889, 37.180], ["M9", 143.889, 39.180], ["M9", 143.889, 41.180], ["M9", 143.889, 43.180], ["M9", 143.889, 45.180], ["M9", 143.889, 47.180], ["M9", 143.889, 49.180], ["M9", 131.889, 83.180], ["M9", 131.889, 85.180], ["M9", 131.889, 87.180], ["M9", 131.889, 89.180], ["M9", 131.889, 91.180], ["M9", 131.889, 93.180], ["M9", 131.889, 95.180], ["M9", 131.889, 97.180], ["M9", 131.889, 99.180], ["M9", 137.889, 83.180], ["M9", 137.889, 85.180], ["M9", 137.889, 87.180], ["M9", 137.889, 89.180], ["M9", 137.889, 91.180], ["M9", 137.889, 93.180], ["M9", 137.889, 95.180], ["M9", 137.889, 97.180], ["M9", 137.889, 99.180], ["M9", 143.889, 83.180], ["M9", 143.889, 85.180], ["M9", 143.889, 87.180], ["M9", 143.889, 89.180], ["M9", 143.889, 91.180], ["M9", 143.889, 93.180], ["M9", 143.889, 95.180], ["M9", 143.889, 97.180], ["M9", 143.889, 99.180], ["M9", 131.889, 133.180], ["M9", 131.889, 135.180], ["M9", 131.889, 137.180], ["M9", 131.889, 139.180], ["M9", 131.889, 141.180], ["M9", 131.889, 143.180], ["M9", 131.889, 145.180], ["M9", 131.889, 147.180], ["M9", 131.889, 149.180], ["M9", 137.889, 133.180], ["M9", 137.889, 135.180], ["M9", 137.889, 137.180], ["M9", 137.889, 139.180], ["M9", 137.889, 141.180], ["M9", 137.889, 143.180], ["M9", 137.889, 145.180], ["M9", 137.889, 147.180], ["M9", 137.889, 149.180], ["M9", 143.889, 133.180], ["M9", 143.889, 135.180], ["M9", 143.889, 137.180], ["M9", 143.889, 139.180], ["M9", 143.889, 141.180], ["M9", 143.889, 143.180], ["M9", 143.889, 145.180], ["M9", 143.889, 147.180], ["M9", 143.889, 149.180], ["M9", 131.889, 183.180], ["M9", 131.889, 185.180], ["M9", 131.889, 187.180], ["M9", 131.889, 189.180], ["M9", 131.889, 191.180], ["M9", 131.889, 193.180], ["M9", 131.889, 195.180], ["M9", 131.889, 197.180], ["M9", 131.889, 199.180], ["M9", 137.889, 183.180], ["M9", 137.889, 185.180], ["M9", 137.889, 187.180], ["M9", 137.889, 189.180], ["M9", 137.889, 191.180], ["M9", 137.889, 193.180], ["M9", 137.889, 195.180], ["M9", 137.889, 197.180], ["M9", 137.889, 199.180], ["M9", 143.889, 183.180], ["M9", 143.889, 185.180], ["M9", 143.889, 187.180], ["M9", 143.889, 189.180], ["M9", 143.889, 191.180], ["M9", 143.889, 193.180], ["M9", 143.889, 195.180], ["M9", 143.889, 197.180], ["M9", 143.889, 199.180], ["M9", 181.889, 33.180], ["M9", 181.889, 35.180], ["M9", 181.889, 37.180], ["M9", 181.889, 39.180], ["M9", 181.889, 41.180], ["M9", 181.889, 43.180], ["M9", 181.889, 45.180], ["M9", 181.889, 47.180], ["M9", 181.889, 49.180], ["M9", 187.889, 33.180], ["M9", 187.889, 35.180], ["M9", 187.889, 37.180], ["M9", 187.889, 39.180], ["M9", 187.889, 41.180], ["M9", 187.889, 43.180], ["M9", 187.889, 45.180], ["M9", 187.889, 47.180], ["M9", 187.889, 49.180], ["M9", 193.889, 33.180], ["M9", 193.889, 35.180], ["M9", 193.889, 37.180], ["M9", 193.889, 39.180], ["M9", 193.889, 41.180], ["M9", 193.889, 43.180], ["M9", 193.889, 45.180], ["M9", 193.889, 47.180], ["M9", 193.889, 49.180], ["M9", 181.889, 83.180], ["M9", 181.889, 85.180], ["M9", 181.889, 87.180], ["M9", 181.889, 89.180], ["M9", 181.889, 91.180], ["M9", 181.889, 93.180], ["M9", 181.889, 95.180], ["M9", 181.889, 97.180], ["M9", 181.889, 99.180], ["M9", 187.889, 83.180], ["M9", 187.889, 85.180], ["M9", 187.889, 87.180], ["M9", 187.889, 89.180], ["M9", 187.889, 91.180], ["M9", 187.889, 93.180], ["M9", 187.889, 95.180], ["M9", 187.889, 97.180], ["M9", 187.889, 99.180], ["M9", 193.889, 83.180], ["M9", 193.889, 85.180], ["M9", 193.889, 87.180], ["M9", 193.889, 89.180], ["M9", 193.889, 91.180], ["M9", 193.889, 93.180], ["M9", 193.889, 95.180], ["M9", 193.889, 97.180], ["M9", 193.889, 99.180], ["M9", 181.889, 133.180], ["M9", 181.889, 135.180], ["M9", 181.889, 137.180], ["M9", 181.889, 139.180], ["M9", 181.889, 141.180], ["M9", 181.889, 143.180], ["M9", 181.889, 145.180], ["M9", 181.889, 147.180], ["M9", 181.889, 149.180], ["M9", 187.889, 133.180], ["M9", 187.889, 135.180], ["M9", 187.889, 137.180], ["M9", 187.889, 139.180], ["M9", 187.889, 141.180], ["M9", 187.889, 143.180], ["M9", 187.889, 145.180], ["M9", 187.889, 147.180], ["M9", 187.889, 149.180], ["M9", 193.889, 133.180], ["M9", 193.889, 135.180], ["M9", 193.889, 137.180], ["M9", 193.889, 139.180], ["M9", 193.889, 141.180], ["M9", 193.889, 143.180], ["M9", 193.889, 145.180], ["M9", 193.889, 147.180], ["M9", 193.889, 149.180], ["M9", 181.889, 183.180], ["M9", 181.889, 185.180], ["M9", 181.889, 187.180], ["M9", 181.889, 189.180], ["M9", 181.889, 191.180], ["M9", 181.889, 193.180], ["M9", 181.889, 195.180], ["M9", 181.889, 197.180], ["M9", 181.889, 199.180], ["M9", 187.889, 183.180], ["M9", 187.889, 185.180], ["M9", 187.889, 187.180], ["M9", 187.889, 189.180], ["M9", 187.889, 191.180], ["M9", 187.889, 193.180], ["M9", 187.889, 195.180], ["M9", 187.889, 197.180], ["M9", 187.889, 199.180], ["M9", 193.889, 183.180], ["M9", 193.889, 185.180], ["M9", 193.889, 187.180], ["M9", 193.889, 189.180], ["M9", 193.889, 191.180], ["M9", 193.889, 193.180], ["M9", 193.889, 195.180], ["M9", 193.889, 197.180], ["M9", 193.889, 199.180], ["M9", 231.889, 33.180], ["M9", 231.889, 35.180], ["M9", 231.889, 37.180], ["M9", 231.889, 39.180], ["M9", 231.889, 41.180], ["M9", 231.889, 43.180], ["M9", 231.889, 45.180], ["M9", 231.889, 47.180], ["M9", 231.889, 49.180], ["M9", 237.889, 33.180], ["M9", 237.889, 35.180], ["M9", 237.889, 37.180], ["M9", 237.889, 39.180], ["M9", 237.889, 41.180], ["M9", 237.889, 43.180], ["M9", 237.889, 45.180], ["M9", 237.889, 47.180], ["M9", 237.889, 49.180], ["M9", 243.889, 33.180], ["M9", 243.889, 35.180], ["M9", 243.889, 37.180], ["M9", 243.889, 39.180], ["M9", 243.889, 41.180], ["M9", 243.889, 43.180], ["M9", 243.889, 45.180], ["M9", 243.889, 47.180], ["M9", 243.889, 49.180], ["M9", 231.889, 83.180], ["M9", 231.889, 85.180], ["M9", 231.889, 87.180], ["M9", 231.889, 89.180], ["M9", 231.889, 91.180], ["M9", 231.889, 93.180], ["M9", 231.889, 95.180], ["M9", 231.889, 97.180], ["M9", 231.889, 99.180], ["M9", 237.889, 83.180], ["M9", 237.889, 85.180], ["M9", 237.889, 87.180], ["M9", 237.889, 89.180], ["M9", 237.889, 91.180], ["M9", 237.889, 93.180], ["M9", 237.889, 95.180], ["M9", 237.889, 97.180], ["M9", 237.889, 99.180], ["M9", 243.889, 83.180], ["M9", 243.889, 85.180], ["M9", 243.889, 87.180], ["M9", 243.889, 89.180], ["M9", 243.889, 91.180], ["M9", 243.889, 93.180], ["M9", 243.889, 95.180], ["M9", 243.889, 97.180], ["M9", 243.889, 99.180], ["M9", 231.889, 133.180], ["M9", 231.889, 135.180], ["M9", 231.889, 137.180], ["M9", 231.889, 139.180], ["M9", 231.889, 141.180], ["M9", 231.889, 143.180], ["M9", 231.889, 145.180], ["M9", 231.889, 147.180], ["M9", 231.889, 149.180], ["M9", 237.889, 133.180], ["M9", 237.889, 135.180], ["M9", 237.889, 137.180], ["M9", 237.889, 139.180], ["M9", 237.889, 141.180], ["M9", 237.889, 143.180], ["M9", 237.889, 145.180], ["M9", 237.889, 147.180], ["M9", 237.889, 149.180], ["M9", 243.889, 133.180], ["M9", 243.889, 135.180], ["M9", 243.889, 137.180], ["M9", 243.889, 139.180], ["M9", 243.889, 141.180], ["M9", 243.889, 143.180], ["M9", 243.889, 145.180], ["M9", 243.889, 147.180], ["M9", 243.889, 149.180], ["M9", 231.889, 183.180], ["M9", 231.889, 185.180], ["M9", 231.889, 187.180], ["M9", 231.889, 189.180], ["M9", 231.889, 191.180], ["M9", 231.889, 193.180], ["M9", 231.889, 195.180], ["M9", 231.889, 197.180], ["M9", 231.889, 199.180], ["M9", 237.889, 183.180], ["M9", 237.889, 185.180], ["M9", 237.889, 187.180], ["M9", 237.889, 189.180], ["M9", 237.889, 191.180], ["M9", 237.889, 193.180], ["M9", 237.889, 195.180], ["M9", 237.889, 197.180], ["M9", 237.889, 199.180], ["M9", 243.889, 183.180], ["M9", 243.889, 185.180], ["M9", 243.889, 187.180], ["M9", 243.889, 189.180], ["M9", 243.889, 191.180], ["M9", 243.889, 193.180], ["M9", 243.889, 195.180], ["M9", 243.889, 197.180], ["M9", 243.889, 199.180]]
sources.VSS = [["M9", 6.889, 8.180], ["M9", 6.889, 10.180], ["M9", 6.889, 12.180], ["M9", 6.889, 14.180], ["M9", 6.889, 16.180], ["M9", 6.889, 18.180], ["M9", 6.889, 20.180], ["M9", 6.889, 22.180], ["M9", 6.889, 24.180], ["M9", 12.889, 8.180], ["M9", 12.889, 10.180], ["M9", 12.889, 12.180], ["M9", 12.889, 14.180], ["M9", 12.889, 16.180], ["M9", 12.889, 18.180], ["M9", 12.889, 20.180], ["M9", 12.889, 22.180], ["M9", 12.889, 24.180], ["M9", 18.889, 8.180], ["M9", 18.889, 10.180], ["M9", 18.889, 12.180], ["M9", 18.889, 14.180], ["M9", 18.889, 16.180], ["M9", 18.889, 18.180], ["M9", 18.889, 20.180], ["M9", 18.889, 22.180], ["M9", 18.889, 24.180], ["M9", 6.889, 58.180], ["M9", 6.889, 60.180], ["M9", 6.889, 62.180], ["M9", 6.889, 64.180], ["M9", 6.889, 66.180], ["M9", 6.889, 68.180], ["M9", 6.889, 70.180], ["M9", 6.889, 72.180], ["M9", 6.889, 74.180], ["M9", 12.889, 58.180], ["M9", 12.889, 60.180], ["M9", 12.889, 62.180], ["M9", 12.889, 64.180], ["M9", 12.889, 66.180], ["M9", 12.889, 68.180], ["M9", 12.889, 70.180], ["M9", 12.889, 72.180], ["M9", 12.889, 74.180], ["M9", 18.889, 58.180], ["M9", 18.889, 60.180], ["M9", 18.889, 62.180], ["M9", 18.889, 64.180], ["M9", 18.889, 66.180], ["M9", 18.889, 68.180], ["M9", 18.889, 70.180], ["M9", 18.889, 72.180], ["M9", 18.889, 74.180], ["M9", 6.889, 108.180], ["M9", 6.889, 110.180], ["M9", 6.889, 112.180], ["M9", 6.889, 114.180], ["M9", 6.889, 116.180], ["M9", 6.889, 118.180], ["M9", 6.889, 120.180], ["M9", 6.889, 122.180], ["M9", 6.889, 124.180], ["M9", 12.889, 108.180], ["M9", 12.889, 110.180], ["M9", 12.889, 112.180], ["M9", 12.889, 114.180], ["M9", 12.889, 116.180], ["M9", 12.889, 118.180], ["M9", 12.889, 120.180], ["M9", 12.889, 122.180], ["M9", 12.889, 124.180], ["M9", 18.889, 108.180], ["M9", 18.889, 110.180], ["M9", 18.889, 112.180], ["M9", 18.889, 114.180], ["M9", 18.889, 116.180], ["M9", 18.889, 118.180], ["M9", 18.889, 120.180], ["M9", 18.889, 122.180], ["M9", 18.889, 124.180], ["M9", 6.889, 158.180], ["M9", 6.889, 160.180], ["M9", 6.889, 162.180], ["M9", 6.889, 164.180], ["M9", 6.889, 166.180], ["M9", 6.889, 168.180], ["M9", 6.889, 170.180], ["M9", 6.889, 172.180], ["M9", 6.889, 174.180], ["M9", 12.889, 158.180], ["M9", 12.889, 160.180], ["M9", 12.889, 162.180], ["M9", 12.889, 164.180], ["M9", 12.889, 166.180], ["M9", 12.889, 168.180], ["M9", 12.889, 170.180], ["M9", 12.889, 172.180], ["M9", 12.889, 174.180], ["M9", 18.889, 158.180], ["M9", 18.889, 160.180], ["M9", 18.889, 162.180], ["M9", 18.889, 164.180], ["M9", 18.889, 166.180], ["M9", 18.889, 168.180], ["M9", 18.889, 170.180], ["M9", 18.889, 172.180], ["M9", 18.889, 174.180], ["M9", 56.889, 8.180], ["M9", 56.889, 10.180], ["M9", 56.889, 12.180], ["M9", 56.889, 14.180], ["M9", 56.889, 16.180], ["M9", 56.889, 18.180], ["M9", 56.889, 20.180], ["M9", 56.889, 22.180], ["M9", 56.889, 24.180], ["M9", 62.889, 8.180], ["M9", 62.889, 10.180], ["M9", 62.889, 12.180], ["M9", 62.889, 14.180], ["M9", 62.889, 16.180], ["M9", 62.889, 18.180], ["M9", 62.889, 20.180], ["M9", 62.889, 22.180], ["M9", 62.889, 24.180], ["M9", 68.889, 8.180], ["M9", 68.889, 10.180], ["M9", 68.889, 12.180], ["M9", 68.889, 14.180], ["M9", 68.889, 16.180], ["M9", 68.889, 18.180], ["M9", 68.889, 20.180], ["M9", 68.889, 22.180], ["M9", 68.889, 24.180], ["M9", 56.889, 58.180], ["M9", 56.889, 60.180], ["M9", 56.889, 62.180], ["M9", 56.889, 64.180], ["M9", 56.889, 66.180], ["M9", 56.889, 68.180], ["M9", 56.889, 70.180], ["M9", 56.889, 72.180], ["M9", 56.889, 74.180], ["M9", 62.889, 58.180], ["M9", 62.889, 60.180], ["M9", 62.889, 62.180], ["M9", 62.889, 64.180], ["M9", 62.889, 66.180], ["M9", 62.889, 68.180], ["M9", 62.889, 70.180], ["M9", 62.889, 72.180], ["M9", 62.889, 74.180], ["M9", 68.889, 58.180], ["M9", 68.889, 60.180], ["M9", 68.889, 62.180], ["M9", 68.889, 64.180], ["M9", 68.889, 66.180], ["M9", 68.889, 68.180], ["M9", 68.889, 70.180], ["M9", 68.889, 72.180], ["M9", 68.889, 74.180], ["M9", 56.889, 108.180], ["M9", 56.889, 110.180], ["M9", 56.889, 112.180], ["M9", 56.889, 114.180], ["M9", 56.889, 116.180], ["M9", 56.889, 118.180], ["M9", 56.889, 120.180], ["M9", 56.889, 122.180], ["M9", 56.889, 124.180], ["M9", 62.889, 108.180], ["M9", 62.889, 110.180], ["M9", 62.889, 112.180], ["M9", 62.889, 114.180], ["M9", 62.889, 116.180], ["M9", 62.889, 118.180], ["M9", 62.889, 120.180], ["M9", 62.889, 122.180], ["M9", 62.889, 124.180], ["M9", 68.889, 108.180], ["M9", 68.889, 110.180], ["M9", 68.889, 112.180], ["M9", 68.889, 114.180], ["M9", 68.889, 116.180], ["M9", 68.889, 118.180], ["M9", 68.889, 120.180], ["M9", 68.889, 122.180], ["M9", 68.889, 124.180], ["M9", 56.889, 158.180], ["M9", 56.889, 160.180], ["M9", 56.889, 162.180], ["M9", 56.889, 164.180], ["M9", 56.889, 166.180], ["M9", 56.889, 168.180], ["M9", 56.889, 170.180], ["M9", 56.889, 172.180], ["M9", 56.889, 174.180], ["M9", 62.889, 158.180], ["M9", 62.889, 160.180], ["M9", 62.889, 162.180], ["M9", 62.889, 164.180], ["M9", 62.889, 166.180], ["M9", 62.889, 168.180], ["M9", 62.889, 170.180], ["M9", 62.889, 172.180], ["M9", 62.889, 174.180], ["M9", 68.889, 158.180], ["M9", 68.889, 160.180], ["M9", 68.889, 162.180], ["M9", 68.889, 164.180], ["M9", 68.889, 166.180], ["M9", 68.889, 168.180], ["M9", 68.889, 170.180], ["M9", 68.889, 172.180], ["M9", 68.889, 174.180], ["M9", 106.889, 8.180], ["M9", 106.889, 10.180], ["M9", 106.889, 12.180], ["M9", 106.889, 14.180], ["M9", 106.889, 16.180], ["M9", 106.889, 18.180], ["M9", 106.889, 20.180], ["M9", 106.889, 22.180], ["M9", 106.889, 24.180], ["M9", 112.889, 8.180], ["M9", 112.889, 10.180], ["M9", 112.889, 12.180], ["M9", 112.889, 14.180], ["M9", 112.889, 16.180], ["M9", 112.889, 18.180], ["M9", 112.889, 20.180], ["M9", 112.889, 22.180], ["M9", 112.889, 24.180], ["M9", 118.889, 8.180], ["M9", 118.889, 10.180], ["M9", 118.889, 12.180], ["M9", 118.889, 14.180], ["M9", 118.889, 16.180], ["M9", 118.889, 18.180], ["M9", 118.889, 20.180], ["M9", 118.889, 22.180], ["M9", 118.889, 24.180], ["M9", 106.889, 58.180], ["M9", 106.889, 60.180], ["M9", 106.889, 62.180], ["M9", 106.889, 64.180], ["M9", 106.889, 66.180], ["M9", 106.889, 68.180], ["M9", 106.889, 70.180], ["M9", 106.889, 72.180], ["M9", 106.889, 74.180], ["M9", 112.889, 58.180], ["M9", 112.889, 60.180], ["M9", 112.889, 62.180], ["M9", 112.889, 64.180], ["M9", 112.889, 66.180], ["M9", 112.889, 68.180], ["M9", 112.889, 70.180], ["M9", 112.889, 72.180], ["M9", 112.889, 74.180], ["M9", 118.889, 58.180], ["M9", 118.889, 60.180], ["M9", 118.889, 62.180], ["M9", 118.889, 64.180], ["M9", 118.889, 66.180], ["M9", 118.889, 68.180], ["M9", 118.889, 70.180], ["M9", 118.889, 72.180], ["M9", 118.889, 74.180], ["M9", 106.889, 108.180], ["M9", 106.889, 110.180], ["M9", 106.889, 112.180], ["M9", 106.889, 114.180], ["M9", 106.889, 116.180], ["M9", 106.889, 118.180], ["M9", 106.889, 120.180], ["M9", 106.889, 122.180], ["M9", 106.889, 124.180], ["M9", 112.889, 108.180], ["M9", 112.889, 110.180], ["M9", 112.889, 112.180], ["M9", 112.889, 114.180], ["M9", 112.889, 116.180], ["M9", 112.889, 118.180], ["M9", 112.889, 120.180], ["M9", 112.889, 122.180], ["M9", 112.889, 124.180], ["M9", 118.889, 108.180], ["M9", 118.889, 110.180], ["M9", 118.889, 112.180], ["M9", 118.889, 114.180], ["M9", 118.889, 116.180], ["M9", 118.889, 118.180], ["M9", 118.889, 120.180], ["M9", 118.889, 122.180], ["M9", 118.889, 124.180], ["M9", 106.889, 158.180], ["M9", 106.889, 160.180], ["M9", 106.889, 162.180], ["M9", 106.889, 164.180], ["M9", 106.889, 166.180], ["M9", 106.889, 168.180], ["M9", 106.889, 170.180], ["M9", 106.889, 172.180], ["M9", 106.889, 174.180], ["M9", 112.889, 158.180], ["M9", 112.889, 160.180], ["M9", 112.889, 162.180], ["M9", 112.889, 164.180], ["M9", 112.889, 166.180], ["M9", 112.889, 168.180], ["M9", 112.889, 170.180], ["M9", 112.889, 172.180], ["M9", 112.889, 174.180], ["M9", 118.889, 158.180], ["M9", 118.889, 160.180], ["M9", 118.889, 162.180], ["M9", 118.889, 164.180], ["M9", 118.889, 166.180], ["M9", 118.889, 168.180], ["M9", 118.889, 170.180], ["M9", 118.889, 172.180], ["M9", 118.889, 174.180], ["M9", 156.889, 8.180], ["M9", 156.889, 10.180], ["M9", 156.889, 12.180], ["M9", 156.889, 14.180], ["M9", 156.889, 16.180], ["M9", 156.889, 18.180], ["M9", 156.889, 20.180], ["M9", 156.889, 22.180], ["M9", 156.889, 24.180], ["M9", 162.889, 8.180], ["M9", 162.889, 10.180], ["M9", 162.889, 12.180], ["M9", 162.889, 14.180], ["M9", 162.889, 16.180], ["M9", 162.889, 18.180], ["M9", 162.889, 20.180], ["M9", 162.889, 22.180], ["M9", 162.889, 24.180], ["M9", 168.889, 8.180], ["M9", 168.889, 10.180], ["M9", 168.889, 12.180], ["M9", 168.889, 14.180], ["M9", 168.889, 16.180], ["M9", 168.889, 18.180], ["M9", 168.889, 20.180], ["M9", 168.889, 22.180], ["M9", 168.889, 24.180], ["M9", 156.889, 58.180], ["M9", 156.889, 60.180], ["M9", 156.889, 62.180], ["M9", 156.889, 64.180], ["M9", 156.889, 66.180], ["M9", 156.889, 68.180], ["M9", 156.889, 70.180], ["M9", 156.889, 72.180], ["M9", 156.889, 74.180], ["M9", 162.889, 58.180], ["M9", 162.889, 60.180], ["M9", 162.889, 62.180], ["M9", 162.889, 64.180], ["M9", 162.889, 66.180], ["M9", 162.889, 68.180], ["M9", 162.889, 70.180], ["M9", 162.889, 72.180], ["M9", 162.889, 74.180], ["M9", 168.889, 58.180], ["M9", 168.889, 60.180], ["M9", 168.889, 62.180], ["M9", 168.889, 64.180], ["M9", 168.889, 66.180], ["M9", 168.889, 68.180], ["M9", 168.889, 70.180], ["M9", 168.889, 72.180], ["M9", 168.889, 74.180], ["M9", 156.889, 108.180], ["M9", 156.889, 110.180], ["M9", 156.889, 112.180], ["M9", 156.889, 114.180], ["M9", 156.889, 116.180], ["M9", 156.889, 118.180], ["M9", 156.889, 120.180], ["M9", 156.889, 122.180], ["M9", 156.889, 124.180], ["M9", 162.889, 108.180], ["M9", 162.889, 110.180], ["M9", 162.889, 112.180], ["M9", 162.889, 114.180], ["M9", 162.889, 116.180], ["M9", 162.889, 118.180], ["M9", 162.889, 120.180], ["M9", 162.889, 122.180], ["M9", 162.889, 124.180], ["M9", 168.889, 108.180], ["M9", 168.889, 110.180], ["M9", 168.889, 112.180], ["M9", 168.889, 114.180], ["M9", 168.889, 116.180], ["M9", 168.889, 118.180], ["M9", 168.889, 120.180], ["M9", 168.889, 122.180], ["M9", 168.889, 124.180], ["M9", 156.889, 158.180], ["M9", 156.889, 160.180], ["M9", 156.889, 162.180], ["M9", 156.889, 164.180], ["M9", 156.889, 166.180], ["M9", 156.889, 168.180], ["M9", 156.889, 170.180], ["M9", 156.889, 172.180], ["M9", 156.889, 174.180], ["M9", 162.889, 158.180], ["M9", 162.889, 160.180], ["M9", 162.889, 162.180], ["M9", 162.889, 164.180], ["M9", 162.889, 166.180], ["M9", 162.889, 168.180], ["M9", 162.889, 170.180], ["M9", 162.889, 172.180], ["M9", 162.889, 174.180], ["M9", 168.889, 158.180], ["M9", 168.889, 160.180], ["M9", 168.889, 162.180], ["M9", 168.889, 164.180], ["M9", 168.889, 166.180], ["M9", 168.889, 168.180], ["M9", 168.889, 170.180], ["M9", 168.889, 172.180], ["M9", 168.889, 174.180], ["M9", 206.889, 8.180], ["M9", 206.889, 10.180], ["M9", 206.889, 12.180], ["M9", 206.889, 14.180], ["M9", 206.889, 16.180], ["M9", 206.889, 18.180], ["M9", 206.889, 20.180], ["M9", 206.889, 22.180], ["M9", 206.889, 24.180], ["M9", 212.889, 8.180], ["M9", 212.889, 10.180], ["M9", 212.889, 12.180], ["M9", 212.889, 14.180], ["M9", 212.889, 16.180], ["M9", 212.889, 18.180], ["M9", 212.889, 20.180], ["M9", 212.889, 22.180], ["M9", 212.889, 24.180], ["M9", 218.889, 8.180], ["M9", 218.889, 10.180], ["M9", 218.889, 12.180], ["M9", 218.889, 14.180], ["M9", 218.889, 16.180], ["M9", 218.889, 18.180], ["M9", 218.889, 20.180], ["M9", 218.889, 22.180], ["M9", 218.889, 24.180], ["M9", 206.889, 58.180], ["M9", 206.889, 60.180], ["M9", 206.889, 62.180], ["M9", 206.889, 64.180], ["M9", 206.889, 66.180], ["M9", 206.889, 68.180], ["M9", 206.889, 70.180], ["M9", 206.889, 72.180], ["M9", 206.889, 74.180], ["M9", 212.889, 58.180], ["M9", 212.889, 60.180], ["M9", 212.889, 62.180], ["M9", 212.889, 64.180], ["M9", 212.889, 66.180], ["M9", 212.889, 68.180], ["M9", 212.889, 70.180], ["M9", 212.889, 72.180], ["M9", 212.889, 74.180], ["M9", 218.889, 58.180], ["M9", 218.889, 60.180], ["M9", 218.889, 62.180], ["M9", 218.889, 64.180], ["M9", 218.889, 66.180], ["M9", 218.889, 68.180], ["M9", 218.889, 70.180], ["M9", 218.889, 72.180], ["M9", 218.889, 74.180], ["M9", 206.889, 108.180], ["M9", 206.889, 110.180], ["M9", 206.889, 112.180], ["M9", 206.889, 114.180], ["M9", 206.889, 116.180], ["M9", 206.889, 118.180], ["M9", 206.889, 120.180], ["M9", 206.889, 122.180], ["M9", 206.889, 124.180], ["M9", 212.889, 108.180], ["M9", 212.889, 110.180], ["M9", 212.889, 112.180], ["M9", 212.889, 114.180], ["M9", 212.889, 116.180], ["M9", 212.889, 118.180], ["M9", 212.889, 120.180], ["M9", 212.889, 122.180], ["M9", 212.889, 124.180], ["M9", 218.889, 108.180], ["M9", 218.889, 110.180], ["M9", 218.889, 112.180], ["M9", 218.889, 114.180], ["M9", 218.889, 116.180], ["M9", 218.889, 118.180], ["M9", 218.889, 120.180], ["M9", 218.889, 122.180], ["M9", 218.889, 124.180], ["M9", 206.889, 158.180], ["M9", 206.889, 160.180], ["M9", 206.889, 162.180], ["M9", 206.889, 164.180], ["M9", 206.889, 166.180], ["M9", 206.889, 168.180], ["M9", 206.889, 170.180], ["M9", 206.889, 172.180], ["M9", 206.889, 174.180], ["M9", 212.889, 158.180], ["M9", 212.889, 160.180], ["M9", 212.889, 162.180], ["M9", 212.889, 164.180], ["M9", 212.889, 166.180], ["M9", 212.889, 168.180], ["M9", 212.889, 170.180], ["M9", 212.889, 172.180], ["M9", 212.889, 174.180], ["M9", 218.889, 158.180], ["M9", 218.889, 160.180], ["M9", 218.889, 162.180], ["M9", 218.889, 164.180], ["M9", 218.889, 166.180], ["M9", 218.889, 168.180], ["M9", 218.889, 170.180], ["M9", 218.889, 172.180], ["M9", 218.889, 174.180], ["M9", 256.889, 8.180], ["M9", 256.889, 10.180], ["M9", 256.889, 12.180], ["M9", 256.889, 14.180], ["M9", 256.889, 16.180], ["M9", 256.889, 18.180], ["M9", 256.889, 20.180], ["M9", 256.889, 22.180], ["M9", 256.889, 24.180], ["M9", 262.889, 8.180], ["M9", 262.889, 10.180], ["M9", 262.889, 12.180], ["M9", 262.889, 14.180], ["M9", 262.889, 16.180], ["M9", 262.889, 18.180], ["M9", 262.889, 20.180], ["M9", 262.889, 22.180], ["M9", 262.889, 24.180], ["M9", 268.889, 8.180], ["M9", 268.889, 10.180], ["M9", 268.889, 12.180], ["M9", 268.889, 14.180], ["M9", 268.889, 16.180], ["M9", 268.889, 18.180], ["M9", 268.889, 20.180], ["M9", 268.889, 22.180], ["M9", 268.889, 24.180], ["M9", 256.889, 58.180], ["M9", 256.889, 60.180], ["M9", 256.889, 62.180], ["M9", 256.889, 64.180], ["M9", 256.889, 66.180], ["M9", 256.889, 68.180], ["M9", 256.889, 70.180], ["M9", 256.889, 72.180], ["M9", 256.889, 74.180], ["M9", 262.889, 58.180], ["M9", 262.889, 60.180], ["M9", 262.889, 62.180], ["M9", 262.889, 64.180], ["M9", 262.889, 66.180], ["M9", 262.889, 68.180], ["M9", 262.889, 70.180], ["M9", 262.889, 72.180], ["M9", 262.889, 74.180], ["M9", 268.889, 58.180], ["M9", 268.889, 60.180], ["M9", 268.889, 62.180], ["M9", 268.889, 64.180], ["M9", 268.889, 66.180], ["M9", 268.889, 68.180], ["M9", 268.889, 70.180], ["M9", 268.889, 72.180], ["M9", 268.889, 74.180], ["M9", 256.889, 108.180], ["M9", 256.889, 110.180], ["M9", 256.889, 112.180], ["M9", 256.889, 114.180], ["M9", 256.889, 116.180], ["M9", 256.889, 118.180], ["M9", 256.889, 120.180], ["M9", 256.889, 122.180], ["M9", 256.889, 124.180], ["M9", 262.889, 108.180], ["M9", 262.889, 110.180], ["M9", 262.889, 112.180], ["M9", 262.889, 114.180], ["M9", 262.889, 116.180], ["M9", 262.889, 118.180], ["M9", 262.889, 120.180], ["M9", 262.889, 122.180], ["M9", 262.889, 124.180], ["M9", 268.889, 108.180], ["M9", 268.889, 110.180], ["M9", 268.889, 112.180], ["M9", 268.889, 114.180], ["M9", 268.889, 116.180], ["M9", 268.889, 118.180], ["M9", 268.889, 120.180], ["M9", 268.889, 122.180], ["M9", 268.889, 124.180], ["M9", 256.889, 158.180], ["M9", 256.889, 160.180], ["M9", 256.889, 162.180], ["M9", 256.889, 164.180], ["M9", 256.889, 166.180], ["M9", 256.889, 168.180], ["M9", 256.889, 170.180], ["M9", 256.889, 172.180], ["M9", 256.889, 174.180], ["M9", 262.889, 158.180], ["M9", 262.889, 160.180], ["M9", 262.889, 162.180], ["M9", 262.889, 164.180], ["M9", 262.889, 166.180], ["M9", 262.889, 168.180], ["M9", 262.889, 170.180], ["M9", 262.889, 172.180], ["M9", 262.889, 174.180], ["M9", 268.889, 158.180], ["M9", 268.889, 160.180], ["M9", 268.889, 162.180], ["M9", 268.889, 164.180], ["M9", 268.889, 166.180], ["M9", 268.889, 168.180], ["M9", 268.889, 170.180], ["M9", 268.889, 172.180], ["M9", 268.889, 174.180]]
