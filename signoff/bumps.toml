# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 31.619, 33.045], ["M9", 31.619, 35.045], ["M9", 31.619, 37.045], ["M9", 31.619, 39.045], ["M9", 31.619, 41.045], ["M9", 31.619, 43.045], ["M9", 31.619, 45.045], ["M9", 31.619, 47.045], ["M9", 31.619, 49.045], ["M9", 37.619, 33.045], ["M9", 37.619, 35.045], ["M9", 37.619, 37.045], ["M9", 37.619, 39.045], ["M9", 37.619, 41.045], ["M9", 37.619, 43.045], ["M9", 37.619, 45.045], ["M9", 37.619, 47.045], ["M9", 37.619, 49.045], ["M9", 43.619, 33.045], ["M9", 43.619, 35.045], ["M9", 43.619, 37.045], ["M9", 43.619, 39.045], ["M9", 43.619, 41.045], ["M9", 43.619, 43.045], ["M9", 43.619, 45.045], ["M9", 43.619, 47.045], ["M9", 43.619, 49.045], ["M9", 31.619, 83.045], ["M9", 31.619, 85.045], ["M9", 31.619, 87.045], ["M9", 31.619, 89.045], ["M9", 31.619, 91.045], ["M9", 31.619, 93.045], ["M9", 31.619, 95.045], ["M9", 31.619, 97.045], ["M9", 31.619, 99.045], ["M9", 37.619, 83.045], ["M9", 37.619, 85.045], ["M9", 37.619, 87.045], ["M9", 37.619, 89.045], ["M9", 37.619, 91.045], ["M9", 37.619, 93.045], ["M9", 37.619, 95.045], ["M9", 37.619, 97.045], ["M9", 37.619, 99.045], ["M9", 43.619, 83.045], ["M9", 43.619, 85.045], ["M9", 43.619, 87.045], ["M9", 43.619, 89.045], ["M9", 43.619, 91.045], ["M9", 43.619, 93.045], ["M9", 43.619, 95.045], ["M9", 43.619, 97.045], ["M9", 43.619, 99.045], ["M9", 31.619, 133.045], ["M9", 31.619, 135.045], ["M9", 31.619, 137.045], ["M9", 31.619, 139.045], ["M9", 31.619, 141.045], ["M9", 31.619, 143.045], ["M9", 31.619, 145.045], ["M9", 31.619, 147.045], ["M9", 31.619, 149.045], ["M9", 37.619, 133.045], ["M9", 37.619, 135.045], ["M9", 37.619, 137.045], ["M9", 37.619, 139.045], ["M9", 37.619, 141.045], ["M9", 37.619, 143.045], ["M9", 37.619, 145.045], ["M9", 37.619, 147.045], ["M9", 37.619, 149.045], ["M9", 43.619, 133.045], ["M9", 43.619, 135.045], ["M9", 43.619, 137.045], ["M9", 43.619, 139.045], ["M9", 43.619, 141.045], ["M9", 43.619, 143.045], ["M9", 43.619, 145.045], ["M9", 43.619, 147.045], ["M9", 43.619, 149.045], ["M9", 31.619, 183.045], ["M9", 31.619, 185.045], ["M9", 31.619, 187.045], ["M9", 31.619, 189.045], ["M9", 31.619, 191.045], ["M9", 31.619, 193.045], ["M9", 31.619, 195.045], ["M9", 31.619, 197.045], ["M9", 31.619, 199.045], ["M9", 37.619, 183.045], ["M9", 37.619, 185.045], ["M9", 37.619, 187.045], ["M9", 37.619, 189.045], ["M9", 37.619, 191.045], ["M9", 37.619, 193.045], ["M9", 37.619, 195.045], ["M9", 37.619, 197.045], ["M9", 37.619, 199.045], ["M9", 43.619, 183.045], ["M9", 43.619, 185.045], ["M9", 43.619, 187.045], ["M9", 43.619, 189.045], ["M9", 43.619, 191.045], ["M9", 43.619, 193.045], ["M9", 43.619, 195.045], ["M9", 43.619, 197.045], ["M9", 43.619, 199.045], ["M9", 81.619, 33.045], ["M9", 81.619, 35.045], ["M9", 81.619, 37.045], ["M9", 81.619, 39.045], ["M9", 81.619, 41.045], ["M9", 81.619, 43.045], ["M9", 81.619, 45.045], ["M9", 81.619, 47.045], ["M9", 81.619, 49.045], ["M9", 87.619, 33.045], ["M9", 87.619, 35.045], ["M9", 87.619, 37.045], ["M9", 87.619, 39.045], ["M9", 87.619, 41.045], ["M9", 87.619, 43.045], ["M9", 87.619, 45.045], ["M9", 87.619, 47.045], ["M9", 87.619, 49.045], ["M9", 93.619, 33.045], ["M9", 93.619, 35.045], ["M9", 93.619, 37.045], ["M9", 93.619, 39.045], ["M9", 93.619, 41.045], ["M9", 93.619, 43.045], ["M9", 93.619, 45.045], ["M9", 93.619, 47.045], ["M9", 93.619, 49.045], ["M9", 81.619, 83.045], ["M9", 81.619, 85.045], ["M9", 81.619, 87.045], ["M9", 81.619, 89.045], ["M9", 81.619, 91.045], ["M9", 81.619, 93.045], ["M9", 81.619, 95.045], ["M9", 81.619, 97.045], ["M9", 81.619, 99.045], ["M9", 87.619, 83.045], ["M9", 87.619, 85.045], ["M9", 87.619, 87.045], ["M9", 87.619, 89.045], ["M9", 87.619, 91.045], ["M9", 87.619, 93.045], ["M9", 87.619, 95.045], ["M9", 87.619, 97.045], ["M9", 87.619, 99.045], ["M9", 93.619, 83.045], ["M9", 93.619, 85.045], ["M9", 93.619, 87.045], ["M9", 93.619, 89.045], ["M9", 93.619, 91.045], ["M9", 93.619, 93.045], ["M9", 93.619, 95.045], ["M9", 93.619, 97.045], ["M9", 93.619, 99.045], ["M9", 81.619, 133.045], ["M9", 81.619, 135.045], ["M9", 81.619, 137.045], ["M9", 81.619, 139.045], ["M9", 81.619, 141.045], ["M9", 81.619, 143.045], ["M9", 81.619, 145.045], ["M9", 81.619, 147.045], ["M9", 81.619, 149.045], ["M9", 87.619, 133.045], ["M9", 87.619, 135.045], ["M9", 87.619, 137.045], ["M9", 87.619, 139.045], ["M9", 87.619, 141.045], ["M9", 87.619, 143.045], ["M9", 87.619, 145.045], ["M9", 87.619, 147.045], ["M9", 87.619, 149.045], ["M9", 93.619, 133.045], ["M9", 93.619, 135.045], ["M9", 93.619, 137.045], ["M9", 93.619, 139.045], ["M9", 93.619, 141.045], ["M9", 93.619, 143.045], ["M9", 93.619, 145.045], ["M9", 93.619, 147.045], ["M9", 93.619, 149.045], ["M9", 81.619, 183.045], ["M9", 81.619, 185.045], ["M9", 81.619, 187.045], ["M9", 81.619, 189.045], ["M9", 81.619, 191.045], ["M9", 81.619, 193.045], ["M9", 81.619, 195.045], ["M9", 81.619, 197.045], ["M9", 81.619, 199.045], ["M9", 87.619, 183.045], ["M9", 87.619, 185.045], ["M9", 87.619, 187.045], ["M9", 87.619, 189.045], ["M9", 87.619, 191.045], ["M9", 87.619, 193.045], ["M9", 87.619, 195.045], ["M9", 87.619, 197.045], ["M9", 87.619, 199.045], ["M9", 93.619, 183.045], ["M9", 93.619, 185.045], ["M9", 93.619, 187.045], ["M9", 93.619, 189.045], ["M9", 93.619, 191.045], ["M9", 93.619, 193.045], ["M9", 93.619, 195.045], ["M9", 93.619, 197.045], ["M9", 93.619, 199.045], ["M9", 131.619, 33.045], ["M9", 131.619, 35.045], ["M9", 131.619, 37.045], ["M9", 131.619, 39.045], ["M9", 131.619, 41.045], ["M9", 131.619, 43.045], ["M9", 131.619, 45.045], ["M9", 131.619, 47.045], ["M9", 131.619, 49.045], ["M9", 137.619, 33.045], ["M9", 137.619, 35.045], ["M9", 137.619, 37.045], ["M9", 137.619, 39.045], ["M9", 137.619, 41.045], ["M9", 137.619, 43.045], ["M9", 137.619, 45.045], ["M9", 137.619, 47.045], ["M9", 137.619, 49.045], ["M9", 143.619, 33.045], ["M9", 143.619, 35.045], ["M9", 143.619, 37.045], ["M9", 143.619, 39.045], ["M9", 143.619, 41.045], ["M9", 143.619, 43.045], ["M9", 143.619, 45.045], ["M9", 143.619, 47.045], ["M9", 143.619, 49.045], ["M9", 131.619, 83.045], ["M9", 131.619, 85.045], ["M9", 131.619, 87.045], ["M9", 131.619, 89.045], ["M9", 131.619, 91.045], ["M9", 131.619, 93.045], ["M9", 131.619, 95.045], ["M9", 131.619, 97.045], ["M9", 131.619, 99.045], ["M9", 137.619, 83.045], ["M9", 137.619, 85.045], ["M9", 137.619, 87.045], ["M9", 137.619, 89.045], ["M9", 137.619, 91.045], ["M9", 137.619, 93.045], ["M9", 137.619, 95.045], ["M9", 137.619, 97.045], ["M9", 137.619, 99.045], ["M9", 143.619, 83.045], ["M9", 143.619, 85.045], ["M9", 143.619, 87.045], ["M9", 143.619, 89.045], ["M9", 143.619, 91.045], ["M9", 143.619, 93.045], ["M9", 143.619, 95.045], ["M9", 143.619, 97.045], ["M9", 143.619, 99.045], ["M9", 131.619, 133.045], ["M9", 131.619, 135.045], ["M9", 131.619, 137.045], ["M9", 131.619, 139.045], ["M9", 131.619, 141.045], ["M9", 131.619, 143.045], ["M9", 131.619, 145.045], ["M9", 131.619, 147.045], ["M9", 131.619, 149.045], ["M9", 137.619, 133.045], ["M9", 137.619, 135.045], ["M9", 137.619, 137.045], ["M9", 137.619, 139.045], ["M9", 137.619, 141.045], ["M9", 137.619, 143.045], ["M9", 137.619, 145.045], ["M9", 137.619, 147.045], ["M9", 137.619, 149.045], ["M9", 143.619, 133.045], ["M9", 143.619, 135.045], ["M9", 143.619, 137.045], ["M9", 143.619, 139.045], ["M9", 143.619, 141.045], ["M9", 143.619, 143.045], ["M9", 143.619, 145.045], ["M9", 143.619, 147.045], ["M9", 143.619, 149.045], ["M9", 131.619, 183.045], ["M9", 131.619, 185.045], ["M9", 131.619, 187.045], ["M9", 131.619, 189.045], ["M9", 131.619, 191.045], ["M9", 131.619, 193.045], ["M9", 131.619, 195.045], ["M9", 131.619, 197.045], ["M9", 131.619, 199.045], ["M9", 137.619, 183.045], ["M9", 137.619, 185.045], ["M9", 137.619, 187.045], ["M9", 137.619, 189.045], ["M9", 137.619, 191.045], ["M9", 137.619, 193.045], ["M9", 137.619, 195.045], ["M9", 137.619, 197.045], ["M9", 137.619, 199.045], ["M9", 143.619, 183.045], ["M9", 143.619, 185.045], ["M9", 143.619, 187.045], ["M9", 143.619, 189.045], ["M9", 143.619, 191.045], ["M9", 143.619, 193.045], ["M9", 143.619, 195.045], ["M9", 143.619, 197.045], ["M9", 143.619, 199.045], ["M9", 181.619, 33.045], ["M9", 181.619, 35.045], ["M9", 181.619, 37.045], ["M9", 181.619, 39.045], ["M9", 181.619, 41.045], ["M9", 181.619, 43.045], ["M9", 181.619, 45.045], ["M9", 181.619, 47.045], ["M9", 181.619, 49.045], ["M9", 187.619, 33.045], ["M9", 187.619, 35.045], ["M9", 187.619, 37.045], ["M9", 187.619, 39.045], ["M9", 187.619, 41.045], ["M9", 187.619, 43.045], ["M9", 187.619, 45.045], ["M9", 187.619, 47.045], ["M9", 187.619, 49.045], ["M9", 193.619, 33.045], ["M9", 193.619, 35.045], ["M9", 193.619, 37.045], ["M9", 193.619, 39.045], ["M9", 193.619, 41.045], ["M9", 193.619, 43.045], ["M9", 193.619, 45.045], ["M9", 193.619, 47.045], ["M9", 193.619, 49.045], ["M9", 181.619, 83.045], ["M9", 181.619, 85.045], ["M9", 181.619, 87.045], ["M9", 181.619, 89.045], ["M9", 181.619, 91.045], ["M9", 181.619, 93.045], ["M9", 181.619, 95.045], ["M9", 181.619, 97.045], ["M9", 181.619, 99.045], ["M9", 187.619, 83.045], ["M9", 187.619, 85.045], ["M9", 187.619, 87.045], ["M9", 187.619, 89.045], ["M9", 187.619, 91.045], ["M9", 187.619, 93.045], ["M9", 187.619, 95.045], ["M9", 187.619, 97.045], ["M9", 187.619, 99.045], ["M9", 193.619, 83.045], ["M9", 193.619, 85.045], ["M9", 193.619, 87.045], ["M9", 193.619, 89.045], ["M9", 193.619, 91.045], ["M9", 193.619, 93.045], ["M9", 193.619, 95.045], ["M9", 193.619, 97.045], ["M9", 193.619, 99.045], ["M9", 181.619, 133.045], ["M9", 181.619, 135.045], ["M9", 181.619, 137.045], ["M9", 181.619, 139.045], ["M9", 181.619, 141.045], ["M9", 181.619, 143.045], ["M9", 181.619, 145.045], ["M9", 181.619, 147.045], ["M9", 181.619, 149.045], ["M9", 187.619, 133.045], ["M9", 187.619, 135.045], ["M9", 187.619, 137.045], ["M9", 187.619, 139.045], ["M9", 187.619, 141.045], ["M9", 187.619, 143.045], ["M9", 187.619, 145.045], ["M9", 187.619, 147.045], ["M9", 187.619, 149.045], ["M9", 193.619, 133.045], ["M9", 193.619, 135.045], ["M9", 193.619, 137.045], ["M9", 193.619, 139.045], ["M9", 193.619, 141.045], ["M9", 193.619, 143.045], ["M9", 193.619, 145.045], ["M9", 193.619, 147.045], ["M9", 193.619, 149.045], ["M9", 181.619, 183.045], ["M9", 181.619, 185.045], ["M9", 181.619, 187.045], ["M9", 181.619, 189.045], ["M9", 181.619, 191.045], ["M9", 181.619, 193.045], ["M9", 181.619, 195.045], ["M9", 181.619, 197.045], ["M9", 181.619, 199.045], ["M9", 187.619, 183.045], ["M9", 187.619, 185.045], ["M9", 187.619, 187.045], ["M9", 187.619, 189.045], ["M9", 187.619, 191.045], ["M9", 187.619, 193.045], ["M9", 187.619, 195.045], ["M9", 187.619, 197.045], ["M9", 187.619, 199.045], ["M9", 193.619, 183.045], ["M9", 193.619, 185.045], ["M9", 193.619, 187.045], ["M9", 193.619, 189.045], ["M9", 193.619, 191.045], ["M9", 193.619, 193.045], ["M9", 193.619, 195.045], ["M9", 193.619, 197.045], ["M9", 193.619, 199.045], ["M9", 231.619, 33.045], ["M9", 231.619, 35.045], ["M9", 231.619, 37.045], ["M9", 231.619, 39.045], ["M9", 231.619, 41.045], ["M9", 231.619, 43.045], ["M9", 231.619, 45.045], ["M9", 231.619, 47.045], ["M9", 231.619, 49.045], ["M9", 237.619, 33.045], ["M9", 237.619, 35.045], ["M9", 237.619, 37.045], ["M9", 237.619, 39.045], ["M9", 237.619, 41.045], ["M9", 237.619, 43.045], ["M9", 237.619, 45.045], ["M9", 237.619, 47.045], ["M9", 237.619, 49.045], ["M9", 243.619, 33.045], ["M9", 243.619, 35.045], ["M9", 243.619, 37.045], ["M9", 243.619, 39.045], ["M9", 243.619, 41.045], ["M9", 243.619, 43.045], ["M9", 243.619, 45.045], ["M9", 243.619, 47.045], ["M9", 243.619, 49.045], ["M9", 231.619, 83.045], ["M9", 231.619, 85.045], ["M9", 231.619, 87.045], ["M9", 231.619, 89.045], ["M9", 231.619, 91.045], ["M9", 231.619, 93.045], ["M9", 231.619, 95.045], ["M9", 231.619, 97.045], ["M9", 231.619, 99.045], ["M9", 237.619, 83.045], ["M9", 237.619, 85.045], ["M9", 237.619, 87.045], ["M9", 237.619, 89.045], ["M9", 237.619, 91.045], ["M9", 237.619, 93.045], ["M9", 237.619, 95.045], ["M9", 237.619, 97.045], ["M9", 237.619, 99.045], ["M9", 243.619, 83.045], ["M9", 243.619, 85.045], ["M9", 243.619, 87.045], ["M9", 243.619, 89.045], ["M9", 243.619, 91.045], ["M9", 243.619, 93.045], ["M9", 243.619, 95.045], ["M9", 243.619, 97.045], ["M9", 243.619, 99.045], ["M9", 231.619, 133.045], ["M9", 231.619, 135.045], ["M9", 231.619, 137.045], ["M9", 231.619, 139.045], ["M9", 231.619, 141.045], ["M9", 231.619, 143.045], ["M9", 231.619, 145.045], ["M9", 231.619, 147.045], ["M9", 231.619, 149.045], ["M9", 237.619, 133.045], ["M9", 237.619, 135.045], ["M9", 237.619, 137.045], ["M9", 237.619, 139.045], ["M9", 237.619, 141.045], ["M9", 237.619, 143.045], ["M9", 237.619, 145.045], ["M9", 237.619, 147.045], ["M9", 237.619, 149.045], ["M9", 243.619, 133.045], ["M9", 243.619, 135.045], ["M9", 243.619, 137.045], ["M9", 243.619, 139.045], ["M9", 243.619, 141.045], ["M9", 243.619, 143.045], ["M9", 243.619, 145.045], ["M9", 243.619, 147.045], ["M9", 243.619, 149.045], ["M9", 231.619, 183.045], ["M9", 231.619, 185.045], ["M9", 231.619, 187.045], ["M9", 231.619, 189.045], ["M9", 231.619, 191.045], ["M9", 231.619, 193.045], ["M9", 231.619, 195.045], ["M9", 231.619, 197.045], ["M9", 231.619, 199.045], ["M9", 237.619, 183.045], ["M9", 237.619, 185.045], ["M9", 237.619, 187.045], ["M9", 237.619, 189.045], ["M9", 237.619, 191.045], ["M9", 237.619, 193.045], ["M9", 237.619, 195.045], ["M9", 237.619, 197.045], ["M9", 237.619, 199.045], ["M9", 243.619, 183.045], ["M9", 243.619, 185.045], ["M9", 243.619, 187.045], ["M9", 243.619, 189.045], ["M9", 243.619, 191.045], ["M9", 243.619, 193.045], ["M9", 243.619, 195.045], ["M9", 243.619, 197.045], ["M9", 243.619, 199.045]]
sources.VSS = [["M9", 6.619, 8.045], ["M9", 6.619, 10.045], ["M9", 6.619, 12.045], ["M9", 6.619, 14.045], ["M9", 6.619, 16.045], ["M9", 6.619, 18.045], ["M9", 6.619, 20.045], ["M9", 6.619, 22.045], ["M9", 6.619, 24.045], ["M9", 12.619, 8.045], ["M9", 12.619, 10.045], ["M9", 12.619, 12.045], ["M9", 12.619, 14.045], ["M9", 12.619, 16.045], ["M9", 12.619, 18.045], ["M9", 12.619, 20.045], ["M9", 12.619, 22.045], ["M9", 12.619, 24.045], ["M9", 18.619, 8.045], ["M9", 18.619, 10.045], ["M9", 18.619, 12.045], ["M9", 18.619, 14.045], ["M9", 18.619, 16.045], ["M9", 18.619, 18.045], ["M9", 18.619, 20.045], ["M9", 18.619, 22.045], ["M9", 18.619, 24.045], ["M9", 6.619, 58.045], ["M9", 6.619, 60.045], ["M9", 6.619, 62.045], ["M9", 6.619, 64.045], ["M9", 6.619, 66.045], ["M9", 6.619, 68.045], ["M9", 6.619, 70.045], ["M9", 6.619, 72.045], ["M9", 6.619, 74.045], ["M9", 12.619, 58.045], ["M9", 12.619, 60.045], ["M9", 12.619, 62.045], ["M9", 12.619, 64.045], ["M9", 12.619, 66.045], ["M9", 12.619, 68.045], ["M9", 12.619, 70.045], ["M9", 12.619, 72.045], ["M9", 12.619, 74.045], ["M9", 18.619, 58.045], ["M9", 18.619, 60.045], ["M9", 18.619, 62.045], ["M9", 18.619, 64.045], ["M9", 18.619, 66.045], ["M9", 18.619, 68.045], ["M9", 18.619, 70.045], ["M9", 18.619, 72.045], ["M9", 18.619, 74.045], ["M9", 6.619, 108.045], ["M9", 6.619, 110.045], ["M9", 6.619, 112.045], ["M9", 6.619, 114.045], ["M9", 6.619, 116.045], ["M9", 6.619, 118.045], ["M9", 6.619, 120.045], ["M9", 6.619, 122.045], ["M9", 6.619, 124.045], ["M9", 12.619, 108.045], ["M9", 12.619, 110.045], ["M9", 12.619, 112.045], ["M9", 12.619, 114.045], ["M9", 12.619, 116.045], ["M9", 12.619, 118.045], ["M9", 12.619, 120.045], ["M9", 12.619, 122.045], ["M9", 12.619, 124.045], ["M9", 18.619, 108.045], ["M9", 18.619, 110.045], ["M9", 18.619, 112.045], ["M9", 18.619, 114.045], ["M9", 18.619, 116.045], ["M9", 18.619, 118.045], ["M9", 18.619, 120.045], ["M9", 18.619, 122.045], ["M9", 18.619, 124.045], ["M9", 6.619, 158.045], ["M9", 6.619, 160.045], ["M9", 6.619, 162.045], ["M9", 6.619, 164.045], ["M9", 6.619, 166.045], ["M9", 6.619, 168.045], ["M9", 6.619, 170.045], ["M9", 6.619, 172.045], ["M9", 6.619, 174.045], ["M9", 12.619, 158.045], ["M9", 12.619, 160.045], ["M9", 12.619, 162.045], ["M9", 12.619, 164.045], ["M9", 12.619, 166.045], ["M9", 12.619, 168.045], ["M9", 12.619, 170.045], ["M9", 12.619, 172.045], ["M9", 12.619, 174.045], ["M9", 18.619, 158.045], ["M9", 18.619, 160.045], ["M9", 18.619, 162.045], ["M9", 18.619, 164.045], ["M9", 18.619, 166.045], ["M9", 18.619, 168.045], ["M9", 18.619, 170.045], ["M9", 18.619, 172.045], ["M9", 18.619, 174.045], ["M9", 56.619, 8.045], ["M9", 56.619, 10.045], ["M9", 56.619, 12.045], ["M9", 56.619, 14.045], ["M9", 56.619, 16.045], ["M9", 56.619, 18.045], ["M9", 56.619, 20.045], ["M9", 56.619, 22.045], ["M9", 56.619, 24.045], ["M9", 62.619, 8.045], ["M9", 62.619, 10.045], ["M9", 62.619, 12.045], ["M9", 62.619, 14.045], ["M9", 62.619, 16.045], ["M9", 62.619, 18.045], ["M9", 62.619, 20.045], ["M9", 62.619, 22.045], ["M9", 62.619, 24.045], ["M9", 68.619, 8.045], ["M9", 68.619, 10.045], ["M9", 68.619, 12.045], ["M9", 68.619, 14.045], ["M9", 68.619, 16.045], ["M9", 68.619, 18.045], ["M9", 68.619, 20.045], ["M9", 68.619, 22.045], ["M9", 68.619, 24.045], ["M9", 56.619, 58.045], ["M9", 56.619, 60.045], ["M9", 56.619, 62.045], ["M9", 56.619, 64.045], ["M9", 56.619, 66.045], ["M9", 56.619, 68.045], ["M9", 56.619, 70.045], ["M9", 56.619, 72.045], ["M9", 56.619, 74.045], ["M9", 62.619, 58.045], ["M9", 62.619, 60.045], ["M9", 62.619, 62.045], ["M9", 62.619, 64.045], ["M9", 62.619, 66.045], ["M9", 62.619, 68.045], ["M9", 62.619, 70.045], ["M9", 62.619, 72.045], ["M9", 62.619, 74.045], ["M9", 68.619, 58.045], ["M9", 68.619, 60.045], ["M9", 68.619, 62.045], ["M9", 68.619, 64.045], ["M9", 68.619, 66.045], ["M9", 68.619, 68.045], ["M9", 68.619, 70.045], ["M9", 68.619, 72.045], ["M9", 68.619, 74.045], ["M9", 56.619, 108.045], ["M9", 56.619, 110.045], ["M9", 56.619, 112.045], ["M9", 56.619, 114.045], ["M9", 56.619, 116.045], ["M9", 56.619, 118.045], ["M9", 56.619, 120.045], ["M9", 56.619, 122.045], ["M9", 56.619, 124.045], ["M9", 62.619, 108.045], ["M9", 62.619, 110.045], ["M9", 62.619, 112.045], ["M9", 62.619, 114.045], ["M9", 62.619, 116.045], ["M9", 62.619, 118.045], ["M9", 62.619, 120.045], ["M9", 62.619, 122.045], ["M9", 62.619, 124.045], ["M9", 68.619, 108.045], ["M9", 68.619, 110.045], ["M9", 68.619, 112.045], ["M9", 68.619, 114.045], ["M9", 68.619, 116.045], ["M9", 68.619, 118.045], ["M9", 68.619, 120.045], ["M9", 68.619, 122.045], ["M9", 68.619, 124.045], ["M9", 56.619, 158.045], ["M9", 56.619, 160.045], ["M9", 56.619, 162.045], ["M9", 56.619, 164.045], ["M9", 56.619, 166.045], ["M9", 56.619, 168.045], ["M9", 56.619, 170.045], ["M9", 56.619, 172.045], ["M9", 56.619, 174.045], ["M9", 62.619, 158.045], ["M9", 62.619, 160.045], ["M9", 62.619, 162.045], ["M9", 62.619, 164.045], ["M9", 62.619, 166.045], ["M9", 62.619, 168.045], ["M9", 62.619, 170.045], ["M9", 62.619, 172.045], ["M9", 62.619, 174.045], ["M9", 68.619, 158.045], ["M9", 68.619, 160.045], ["M9", 68.619, 162.045], ["M9", 68.619, 164.045], ["M9", 68.619, 166.045], ["M9", 68.619, 168.045], ["M9", 68.619, 170.045], ["M9", 68.619, 172.045], ["M9", 68.619, 174.045], ["M9", 106.619, 8.045], ["M9", 106.619, 10.045], ["M9", 106.619, 12.045], ["M9", 106.619, 14.045], ["M9", 106.619, 16.045], ["M9", 106.619, 18.045], ["M9", 106.619, 20.045], ["M9", 106.619, 22.045], ["M9", 106.619, 24.045], ["M9", 112.619, 8.045], ["M9", 112.619, 10.045], ["M9", 112.619, 12.045], ["M9", 112.619, 14.045], ["M9", 112.619, 16.045], ["M9", 112.619, 18.045], ["M9", 112.619, 20.045], ["M9", 112.619, 22.045], ["M9", 112.619, 24.045], ["M9", 118.619, 8.045], ["M9", 118.619, 10.045], ["M9", 118.619, 12.045], ["M9", 118.619, 14.045], ["M9", 118.619, 16.045], ["M9", 118.619, 18.045], ["M9", 118.619, 20.045], ["M9", 118.619, 22.045], ["M9", 118.619, 24.045], ["M9", 106.619, 58.045], ["M9", 106.619, 60.045], ["M9", 106.619, 62.045], ["M9", 106.619, 64.045], ["M9", 106.619, 66.045], ["M9", 106.619, 68.045], ["M9", 106.619, 70.045], ["M9", 106.619, 72.045], ["M9", 106.619, 74.045], ["M9", 112.619, 58.045], ["M9", 112.619, 60.045], ["M9", 112.619, 62.045], ["M9", 112.619, 64.045], ["M9", 112.619, 66.045], ["M9", 112.619, 68.045], ["M9", 112.619, 70.045], ["M9", 112.619, 72.045], ["M9", 112.619, 74.045], ["M9", 118.619, 58.045], ["M9", 118.619, 60.045], ["M9", 118.619, 62.045], ["M9", 118.619, 64.045], ["M9", 118.619, 66.045], ["M9", 118.619, 68.045], ["M9", 118.619, 70.045], ["M9", 118.619, 72.045], ["M9", 118.619, 74.045], ["M9", 106.619, 108.045], ["M9", 106.619, 110.045], ["M9", 106.619, 112.045], ["M9", 106.619, 114.045], ["M9", 106.619, 116.045], ["M9", 106.619, 118.045], ["M9", 106.619, 120.045], ["M9", 106.619, 122.045], ["M9", 106.619, 124.045], ["M9", 112.619, 108.045], ["M9", 112.619, 110.045], ["M9", 112.619, 112.045], ["M9", 112.619, 114.045], ["M9", 112.619, 116.045], ["M9", 112.619, 118.045], ["M9", 112.619, 120.045], ["M9", 112.619, 122.045], ["M9", 112.619, 124.045], ["M9", 118.619, 108.045], ["M9", 118.619, 110.045], ["M9", 118.619, 112.045], ["M9", 118.619, 114.045], ["M9", 118.619, 116.045], ["M9", 118.619, 118.045], ["M9", 118.619, 120.045], ["M9", 118.619, 122.045], ["M9", 118.619, 124.045], ["M9", 106.619, 158.045], ["M9", 106.619, 160.045], ["M9", 106.619, 162.045], ["M9", 106.619, 164.045], ["M9", 106.619, 166.045], ["M9", 106.619, 168.045], ["M9", 106.619, 170.045], ["M9", 106.619, 172.045], ["M9", 106.619, 174.045], ["M9", 112.619, 158.045], ["M9", 112.619, 160.045], ["M9", 112.619, 162.045], ["M9", 112.619, 164.045], ["M9", 112.619, 166.045], ["M9", 112.619, 168.045], ["M9", 112.619, 170.045], ["M9", 112.619, 172.045], ["M9", 112.619, 174.045], ["M9", 118.619, 158.045], ["M9", 118.619, 160.045], ["M9", 118.619, 162.045], ["M9", 118.619, 164.045], ["M9", 118.619, 166.045], ["M9", 118.619, 168.045], ["M9", 118.619, 170.045], ["M9", 118.619, 172.045], ["M9", 118.619, 174.045], ["M9", 156.619, 8.045], ["M9", 156.619, 10.045], ["M9", 156.619, 12.045], ["M9", 156.619, 14.045], ["M9", 156.619, 16.045], ["M9", 156.619, 18.045], ["M9", 156.619, 20.045], ["M9", 156.619, 22.045], ["M9", 156.619, 24.045], ["M9", 162.619, 8.045], ["M9", 162.619, 10.045], ["M9", 162.619, 12.045], ["M9", 162.619, 14.045], ["M9", 162.619, 16.045], ["M9", 162.619, 18.045], ["M9", 162.619, 20.045], ["M9", 162.619, 22.045], ["M9", 162.619, 24.045], ["M9", 168.619, 8.045], ["M9", 168.619, 10.045], ["M9", 168.619, 12.045], ["M9", 168.619, 14.045], ["M9", 168.619, 16.045], ["M9", 168.619, 18.045], ["M9", 168.619, 20.045], ["M9", 168.619, 22.045], ["M9", 168.619, 24.045], ["M9", 156.619, 58.045], ["M9", 156.619, 60.045], ["M9", 156.619, 62.045], ["M9", 156.619, 64.045], ["M9", 156.619, 66.045], ["M9", 156.619, 68.045], ["M9", 156.619, 70.045], ["M9", 156.619, 72.045], ["M9", 156.619, 74.045], ["M9", 162.619, 58.045], ["M9", 162.619, 60.045], ["M9", 162.619, 62.045], ["M9", 162.619, 64.045], ["M9", 162.619, 66.045], ["M9", 162.619, 68.045], ["M9", 162.619, 70.045], ["M9", 162.619, 72.045], ["M9", 162.619, 74.045], ["M9", 168.619, 58.045], ["M9", 168.619, 60.045], ["M9", 168.619, 62.045], ["M9", 168.619, 64.045], ["M9", 168.619, 66.045], ["M9", 168.619, 68.045], ["M9", 168.619, 70.045], ["M9", 168.619, 72.045], ["M9", 168.619, 74.045], ["M9", 156.619, 108.045], ["M9", 156.619, 110.045], ["M9", 156.619, 112.045], ["M9", 156.619, 114.045], ["M9", 156.619, 116.045], ["M9", 156.619, 118.045], ["M9", 156.619, 120.045], ["M9", 156.619, 122.045], ["M9", 156.619, 124.045], ["M9", 162.619, 108.045], ["M9", 162.619, 110.045], ["M9", 162.619, 112.045], ["M9", 162.619, 114.045], ["M9", 162.619, 116.045], ["M9", 162.619, 118.045], ["M9", 162.619, 120.045], ["M9", 162.619, 122.045], ["M9", 162.619, 124.045], ["M9", 168.619, 108.045], ["M9", 168.619, 110.045], ["M9", 168.619, 112.045], ["M9", 168.619, 114.045], ["M9", 168.619, 116.045], ["M9", 168.619, 118.045], ["M9", 168.619, 120.045], ["M9", 168.619, 122.045], ["M9", 168.619, 124.045], ["M9", 156.619, 158.045], ["M9", 156.619, 160.045], ["M9", 156.619, 162.045], ["M9", 156.619, 164.045], ["M9", 156.619, 166.045], ["M9", 156.619, 168.045], ["M9", 156.619, 170.045], ["M9", 156.619, 172.045], ["M9", 156.619, 174.045], ["M9", 162.619, 158.045], ["M9", 162.619, 160.045], ["M9", 162.619, 162.045], ["M9", 162.619, 164.045], ["M9", 162.619, 166.045], ["M9", 162.619, 168.045], ["M9", 162.619, 170.045], ["M9", 162.619, 172.045], ["M9", 162.619, 174.045], ["M9", 168.619, 158.045], ["M9", 168.619, 160.045], ["M9", 168.619, 162.045], ["M9", 168.619, 164.045], ["M9", 168.619, 166.045], ["M9", 168.619, 168.045], ["M9", 168.619, 170.045], ["M9", 168.619, 172.045], ["M9", 168.619, 174.045], ["M9", 206.619, 8.045], ["M9", 206.619, 10.045], ["M9", 206.619, 12.045], ["M9", 206.619, 14.045], ["M9", 206.619, 16.045], ["M9", 206.619, 18.045], ["M9", 206.619, 20.045], ["M9", 206.619, 22.045], ["M9", 206.619, 24.045], ["M9", 212.619, 8.045], ["M9", 212.619, 10.045], ["M9", 212.619, 12.045], ["M9", 212.619, 14.045], ["M9", 212.619, 16.045], ["M9", 212.619, 18.045], ["M9", 212.619, 20.045], ["M9", 212.619, 22.045], ["M9", 212.619, 24.045], ["M9", 218.619, 8.045], ["M9", 218.619, 10.045], ["M9", 218.619, 12.045], ["M9", 218.619, 14.045], ["M9", 218.619, 16.045], ["M9", 218.619, 18.045], ["M9", 218.619, 20.045], ["M9", 218.619, 22.045], ["M9", 218.619, 24.045], ["M9", 206.619, 58.045], ["M9", 206.619, 60.045], ["M9", 206.619, 62.045], ["M9", 206.619, 64.045], ["M9", 206.619, 66.045], ["M9", 206.619, 68.045], ["M9", 206.619, 70.045], ["M9", 206.619, 72.045], ["M9", 206.619, 74.045], ["M9", 212.619, 58.045], ["M9", 212.619, 60.045], ["M9", 212.619, 62.045], ["M9", 212.619, 64.045], ["M9", 212.619, 66.045], ["M9", 212.619, 68.045], ["M9", 212.619, 70.045], ["M9", 212.619, 72.045], ["M9", 212.619, 74.045], ["M9", 218.619, 58.045], ["M9", 218.619, 60.045], ["M9", 218.619, 62.045], ["M9", 218.619, 64.045], ["M9", 218.619, 66.045], ["M9", 218.619, 68.045], ["M9", 218.619, 70.045], ["M9", 218.619, 72.045], ["M9", 218.619, 74.045], ["M9", 206.619, 108.045], ["M9", 206.619, 110.045], ["M9", 206.619, 112.045], ["M9", 206.619, 114.045], ["M9", 206.619, 116.045], ["M9", 206.619, 118.045], ["M9", 206.619, 120.045], ["M9", 206.619, 122.045], ["M9", 206.619, 124.045], ["M9", 212.619, 108.045], ["M9", 212.619, 110.045], ["M9", 212.619, 112.045], ["M9", 212.619, 114.045], ["M9", 212.619, 116.045], ["M9", 212.619, 118.045], ["M9", 212.619, 120.045], ["M9", 212.619, 122.045], ["M9", 212.619, 124.045], ["M9", 218.619, 108.045], ["M9", 218.619, 110.045], ["M9", 218.619, 112.045], ["M9", 218.619, 114.045], ["M9", 218.619, 116.045], ["M9", 218.619, 118.045], ["M9", 218.619, 120.045], ["M9", 218.619, 122.045], ["M9", 218.619, 124.045], ["M9", 206.619, 158.045], ["M9", 206.619, 160.045], ["M9", 206.619, 162.045], ["M9", 206.619, 164.045], ["M9", 206.619, 166.045], ["M9", 206.619, 168.045], ["M9", 206.619, 170.045], ["M9", 206.619, 172.045], ["M9", 206.619, 174.045], ["M9", 212.619, 158.045], ["M9", 212.619, 160.045], ["M9", 212.619, 162.045], ["M9", 212.619, 164.045], ["M9", 212.619, 166.045], ["M9", 212.619, 168.045], ["M9", 212.619, 170.045], ["M9", 212.619, 172.045], ["M9", 212.619, 174.045], ["M9", 218.619, 158.045], ["M9", 218.619, 160.045], ["M9", 218.619, 162.045], ["M9", 218.619, 164.045], ["M9", 218.619, 166.045], ["M9", 218.619, 168.045], ["M9", 218.619, 170.045], ["M9", 218.619, 172.045], ["M9", 218.619, 174.045], ["M9", 256.619, 8.045], ["M9", 256.619, 10.045], ["M9", 256.619, 12.045], ["M9", 256.619, 14.045], ["M9", 256.619, 16.045], ["M9", 256.619, 18.045], ["M9", 256.619, 20.045], ["M9", 256.619, 22.045], ["M9", 256.619, 24.045], ["M9", 262.619, 8.045], ["M9", 262.619, 10.045], ["M9", 262.619, 12.045], ["M9", 262.619, 14.045], ["M9", 262.619, 16.045], ["M9", 262.619, 18.045], ["M9", 262.619, 20.045], ["M9", 262.619, 22.045], ["M9", 262.619, 24.045], ["M9", 268.619, 8.045], ["M9", 268.619, 10.045], ["M9", 268.619, 12.045], ["M9", 268.619, 14.045], ["M9", 268.619, 16.045], ["M9", 268.619, 18.045], ["M9", 268.619, 20.045], ["M9", 268.619, 22.045], ["M9", 268.619, 24.045], ["M9", 256.619, 58.045], ["M9", 256.619, 60.045], ["M9", 256.619, 62.045], ["M9", 256.619, 64.045], ["M9", 256.619, 66.045], ["M9", 256.619, 68.045], ["M9", 256.619, 70.045], ["M9", 256.619, 72.045], ["M9", 256.619, 74.045], ["M9", 262.619, 58.045], ["M9", 262.619, 60.045], ["M9", 262.619, 62.045], ["M9", 262.619, 64.045], ["M9", 262.619, 66.045], ["M9", 262.619, 68.045], ["M9", 262.619, 70.045], ["M9", 262.619, 72.045], ["M9", 262.619, 74.045], ["M9", 268.619, 58.045], ["M9", 268.619, 60.045], ["M9", 268.619, 62.045], ["M9", 268.619, 64.045], ["M9", 268.619, 66.045], ["M9", 268.619, 68.045], ["M9", 268.619, 70.045], ["M9", 268.619, 72.045], ["M9", 268.619, 74.045], ["M9", 256.619, 108.045], ["M9", 256.619, 110.045], ["M9", 256.619, 112.045], ["M9", 256.619, 114.045], ["M9", 256.619, 116.045], ["M9", 256.619, 118.045], ["M9", 256.619, 120.045], ["M9", 256.619, 122.045], ["M9", 256.619, 124.045], ["M9", 262.619, 108.045], ["M9", 262.619, 110.045], ["M9", 262.619, 112.045], ["M9", 262.619, 114.045], ["M9", 262.619, 116.045], ["M9", 262.619, 118.045], ["M9", 262.619, 120.045], ["M9", 262.619, 122.045], ["M9", 262.619, 124.045], ["M9", 268.619, 108.045], ["M9", 268.619, 110.045], ["M9", 268.619, 112.045], ["M9", 268.619, 114.045], ["M9", 268.619, 116.045], ["M9", 268.619, 118.045], ["M9", 268.619, 120.045], ["M9", 268.619, 122.045], ["M9", 268.619, 124.045], ["M9", 256.619, 158.045], ["M9", 256.619, 160.045], ["M9", 256.619, 162.045], ["M9", 256.619, 164.045], ["M9", 256.619, 166.045], ["M9", 256.619, 168.045], ["M9", 256.619, 170.045], ["M9", 256.619, 172.045], ["M9", 256.619, 174.045], ["M9", 262.619, 158.045], ["M9", 262.619, 160.045], ["M9", 262.619, 162.045], ["M9", 262.619, 164.045], ["M9", 262.619, 166.045], ["M9", 262.619, 168.045], ["M9", 262.619, 170.045], ["M9", 262.619, 172.045], ["M9", 262.619, 174.045], ["M9", 268.619, 158.045], ["M9", 268.619, 160.045], ["M9", 268.619, 162.045], ["M9", 268.619, 164.045], ["M9", 268.619, 166.045], ["M9", 268.619, 168.045], ["M9", 268.619, 170.045], ["M9", 268.619, 172.045], ["M9", 268.619, 174.045]]
