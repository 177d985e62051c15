# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 32.159, 33.450], ["M9", 32.159, 35.450], ["M9", 32.159, 37.450], ["M9", 32.159, 39.450], ["M9", 32.159, 41.450], ["M9", 32.159, 43.450], ["M9", 32.159, 45.450], ["M9", 32.159, 47.450], ["M9", 32.159, 49.450], ["M9", 38.159, 33.450], ["M9", 38.159, 35.450], ["M9", 38.159, 37.450], ["M9", 38.159, 39.450], ["M9", 38.159, 41.450], ["M9", 38.159, 43.450], ["M9", 38.159, 45.450], ["M9", 38.159, 47.450], ["M9", 38.159, 49.450], ["M9", 44.159, 33.450], ["M9", 44.159, 35.450], ["M9", 44.159, 37.450], ["M9", 44.159, 39.450], ["M9", 44.159, 41.450], ["M9", 44.159, 43.450], ["M9", 44.159, 45.450], ["M9", 44.159, 47.450], ["M9", 44.159, 49.450], ["M9", 32.159, 83.450], ["M9", 32.159, 85.450], ["M9", 32.159, 87.450], ["M9", 32.159, 89.450], ["M9", 32.159, 91.450], ["M9", 32.159, 93.450], ["M9", 32.159, 95.450], ["M9", 32.159, 97.450], ["M9", 32.159, 99.450], ["M9", 38.159, 83.450], ["M9", 38.159, 85.450], ["M9", 38.159, 87.450], ["M9", 38.159, 89.450], ["M9", 38.159, 91.450], ["M9", 38.159, 93.450], ["M9", 38.159, 95.450], ["M9", 38.159, 97.450], ["M9", 38.159, 99.450], ["M9", 44.159, 83.450], ["M9", 44.159, 85.450], ["M9", 44.159, 87.450], ["M9", 44.159, 89.450], ["M9", 44.159, 91.450], ["M9", 44.159, 93.450], ["M9", 44.159, 95.450], ["M9", 44.159, 97.450], ["M9", 44.159, 99.450], ["M9", 32.159, 133.450], ["M9", 32.159, 135.450], ["M9", 32.159, 137.450], ["M9", 32.159, 139.450], ["M9", 32.159, 141.450], ["M9", 32.159, 143.450], ["M9", 32.159, 145.450], ["M9", 32.159, 147.450], ["M9", 32.159, 149.450], ["M9", 38.159, 133.450], ["M9", 38.159, 135.450], ["M9", 38.159, 137.450], ["M9", 38.159, 139.450], ["M9", 38.159, 141.450], ["M9", 38.159, 143.450], ["M9", 38.159, 145.450], ["M9", 38.159, 147.450], ["M9", 38.159, 149.450], ["M9", 44.159, 133.450], ["M9", 44.159, 135.450], ["M9", 44.159, 137.450], ["M9", 44.159, 139.450], ["M9", 44.159, 141.450], ["M9", 44.159, 143.450], ["M9", 44.159, 145.450], ["M9", 44.159, 147.450], ["M9", 44.159, 149.450], ["M9", 32.159, 183.450], ["M9", 32.159, 185.450], ["M9", 32.159, 187.450], ["M9", 32.159, 189.450], ["M9", 32.159, 191.450], ["M9", 32.159, 193.450], ["M9", 32.159, 195.450], ["M9", 32.159, 197.450], ["M9", 32.159, 199.450], ["M9", 38.159, 183.450], ["M9", 38.159, 185.450], ["M9", 38.159, 187.450], ["M9", 38.159, 189.450], ["M9", 38.159, 191.450], ["M9", 38.159, 193.450], ["M9", 38.159, 195.450], ["M9", 38.159, 197.450], ["M9", 38.159, 199.450], ["M9", 44.159, 183.450], ["M9", 44.159, 185.450], ["M9", 44.159, 187.450], ["M9", 44.159, 189.450], ["M9", 44.159, 191.450], ["M9", 44.159, 193.450], ["M9", 44.159, 195.450], ["M9", 44.159, 197.450], ["M9", 44.159, 199.450], ["M9", 82.159, 33.450], ["M9", 82.159, 35.450], ["M9", 82.159, 37.450], ["M9", 82.159, 39.450], ["M9", 82.159, 41.450], ["M9", 82.159, 43.450], ["M9", 82.159, 45.450], ["M9", 82.159, 47.450], ["M9", 82.159, 49.450], ["M9", 88.159, 33.450], ["M9", 88.159, 35.450], ["M9", 88.159, 37.450], ["M9", 88.159, 39.450], ["M9", 88.159, 41.450], ["M9", 88.159, 43.450], ["M9", 88.159, 45.450], ["M9", 88.159, 47.450], ["M9", 88.159, 49.450], ["M9", 94.159, 33.450], ["M9", 94.159, 35.450], ["M9", 94.159, 37.450], ["M9", 94.159, 39.450], ["M9", 94.159, 41.450], ["M9", 94.159, 43.450], ["M9", 94.159, 45.450], ["M9", 94.159, 47.450], ["M9", 94.159, 49.450], ["M9", 82.159, 83.450], ["M9", 82.159, 85.450], ["M9", 82.159, 87.450], ["M9", 82.159, 89.450], ["M9", 82.159, 91.450], ["M9", 82.159, 93.450], ["M9", 82.159, 95.450], ["M9", 82.159, 97.450], ["M9", 82.159, 99.450], ["M9", 88.159, 83.450], ["M9", 88.159, 85.450], ["M9", 88.159, 87.450], ["M9", 88.159, 89.450], ["M9", 88.159, 91.450], ["M9", 88.159, 93.450], ["M9", 88.159, 95.450], ["M9", 88.159, 97.450], ["M9", 88.159, 99.450], ["M9", 94.159, 83.450], ["M9", 94.159, 85.450], ["M9", 94.159, 87.450], ["M9", 94.159, 89.450], ["M9", 94.159, 91.450], ["M9", 94.159, 93.450], ["M9", 94.159, 95.450], ["M9", 94.159, 97.450], ["M9", 94.159, 99.450], ["M9", 82.159, 133.450], ["M9", 82.159, 135.450], ["M9", 82.159, 137.450], ["M9", 82.159, 139.450], ["M9", 82.159, 141.450], ["M9", 82.159, 143.450], ["M9", 82.159, 145.450], ["M9", 82.159, 147.450], ["M9", 82.159, 149.450], ["M9", 88.159, 133.450], ["M9", 88.159, 135.450], ["M9", 88.159, 137.450], ["M9", 88.159, 139.450], ["M9", 88.159, 141.450], ["M9", 88.159, 143.450], ["M9", 88.159, 145.450], ["M9", 88.159, 147.450], ["M9", 88.159, 149.450], ["M9", 94.159, 133.450], ["M9", 94.159, 135.450], ["M9", 94.159, 137.450], ["M9", 94.159, 139.450], ["M9", 94.159, 141.450], ["M9", 94.159, 143.450], ["M9", 94.159, 145.450], ["M9", 94.159, 147.450], ["M9", 94.159, 149.450], ["M9", 82.159, 183.450], ["M9", 82.159, 185.450], ["M9", 82.159, 187.450], ["M9", 82.159, 189.450], ["M9", 82.159, 191.450], ["M9", 82.159, 193.450], ["M9", 82.159, 195.450], ["M9", 82.159, 197.450], ["M9", 82.159, 199.450], ["M9", 88.159, 183.450], ["M9", 88.159, 185.450], ["M9", 88.159, 187.450], ["M9", 88.159, 189.450], ["M9", 88.159, 191.450], ["M9", 88.159, 193.450], ["M9", 88.159, 195.450], ["M9", 88.159, 197.450], ["M9", 88.159, 199.450], ["M9", 94.159, 183.450], ["M9", 94.159, 185.450], ["M9", 94.159, 187.450], ["M9", 94.159, 189.450], ["M9", 94.159, 191.450], ["M9", 94.159, 193.450], ["M9", 94.159, 195.450], ["M9", 94.159, 197.450], ["M9", 94.159, 199.450], ["M9", 132.159, 33.450], ["M9", 132.159, 35.450], ["M9", 132.159, 37.450], ["M9", 132.159, 39.450], ["M9", 132.159, 41.450], ["M9", 132.159, 43.450], ["M9", 132.159, 45.450], ["M9", 132.159, 47.450], ["M9", 132.159, 49.450], ["M9", 138.159, 33.450], ["M9", 138.159, 35.450], ["M9", 138.159, 37.450], ["M9", 138.159, 39.450], ["M9", 138.159, 41.450], ["M9", 138.159, 43.450], ["M9", 138.159, 45.450], ["M9", 138.159, 47.450], ["M9", 138.159, 49.450], ["M9", 144.159, 33.450], ["M9", 144.159, 35.450], ["M9", 144.159, 37.450], ["M9", 144.159, 39.450], ["M9", 144.159, 41.450], ["M9", 144.159, 43.450], ["M9", 144.159, 45.450], ["M9", 144.159, 47.450], ["M9", 144.159, 49.450], ["M9", 132.159, 83.450], ["M9", 132.159, 85.450], ["M9", 132.159, 87.450], ["M9", 132.159, 89.450], ["M9", 132.159, 91.450], ["M9", 132.159, 93.450], ["M9", 132.159, 95.450], ["M9", 132.159, 97.450], ["M9", 132.159, 99.450], ["M9", 138.159, 83.450], ["M9", 138.159, 85.450], ["M9", 138.159, 87.450], ["M9", 138.159, 89.450], ["M9", 138.159, 91.450], ["M9", 138.159, 93.450], ["M9", 138.159, 95.450], ["M9", 138.159, 97.450], ["M9", 138.159, 99.450], ["M9", 144.159, 83.450], ["M9", 144.159, 85.450], ["M9", 144.159, 87.450], ["M9", 144.159, 89.450], ["M9", 144.159, 91.450], ["M9", 144.159, 93.450], ["M9", 144.159, 95.450], ["M9", 144.159, 97.450], ["M9", 144.159, 99.450], ["M9", 132.159, 133.450], ["M9", 132.159, 135.450], ["M9", 132.159, 137.450], ["M9", 132.159, 139.450], ["M9", 132.159, 141.450], ["M9", 132.159, 143.450], ["M9", 132.159, 145.450], ["M9", 132.159, 147.450], ["M9", 132.159, 149.450], ["M9", 138.159, 133.450], ["M9", 138.159, 135.450], ["M9", 138.159, 137.450], ["M9", 138.159, 139.450], ["M9", 138.159, 141.450], ["M9", 138.159, 143.450], ["M9", 138.159, 145.450], ["M9", 138.159, 147.450], ["M9", 138.159, 149.450], ["M9", 144.159, 133.450], ["M9", 144.159, 135.450], ["M9", 144.159, 137.450], ["M9", 144.159, 139.450], ["M9", 144.159, 141.450], ["M9", 144.159, 143.450], ["M9", 144.159, 145.450], ["M9", 144.159, 147.450], ["M9", 144.159, 149.450], ["M9", 132.159, 183.450], ["M9", 132.159, 185.450], ["M9", 132.159, 187.450], ["M9", 132.159, 189.450], ["M9", 132.159, 191.450], ["M9", 132.159, 193.450], ["M9", 132.159, 195.450], ["M9", 132.159, 197.450], ["M9", 132.159, 199.450], ["M9", 138.159, 183.450], ["M9", 138.159, 185.450], ["M9", 138.159, 187.450], ["M9", 138.159, 189.450], ["M9", 138.159, 191.450], ["M9", 138.159, 193.450], ["M9", 138.159, 195.450], ["M9", 138.159, 197.450], ["M9", 138.159, 199.450], ["M9", 144.159, 183.450], ["M9", 144.159, 185.450], ["M9", 144.159, 187.450], ["M9", 144.159, 189.450], ["M9", 144.159, 191.450], ["M9", 144.159, 193.450], ["M9", 144.159, 195.450], ["M9", 144.159, 197.450], ["M9", 144.159, 199.450], ["M9", 182.159, 33.450], ["M9", 182.159, 35.450], ["M9", 182.159, 37.450], ["M9", 182.159, 39.450], ["M9", 182.159, 41.450], ["M9", 182.159, 43.450], ["M9", 182.159, 45.450], ["M9", 182.159, 47.450], ["M9", 182.159, 49.450], ["M9", 188.159, 33.450], ["M9", 188.159, 35.450], ["M9", 188.159, 37.450], ["M9", 188.159, 39.450], ["M9", 188.159, 41.450], ["M9", 188.159, 43.450], ["M9", 188.159, 45.450], ["M9", 188.159, 47.450], ["M9", 188.159, 49.450], ["M9", 194.159, 33.450], ["M9", 194.159, 35.450], ["M9", 194.159, 37.450], ["M9", 194.159, 39.450], ["M9", 194.159, 41.450], ["M9", 194.159, 43.450], ["M9", 194.159, 45.450], ["M9", 194.159, 47.450], ["M9", 194.159, 49.450], ["M9", 182.159, 83.450], ["M9", 182.159, 85.450], ["M9", 182.159, 87.450], ["M9", 182.159, 89.450], ["M9", 182.159, 91.450], ["M9", 182.159, 93.450], ["M9", 182.159, 95.450], ["M9", 182.159, 97.450], ["M9", 182.159, 99.450], ["M9", 188.159, 83.450], ["M9", 188.159, 85.450], ["M9", 188.159, 87.450], ["M9", 188.159, 89.450], ["M9", 188.159, 91.450], ["M9", 188.159, 93.450], ["M9", 188.159, 95.450], ["M9", 188.159, 97.450], ["M9", 188.159, 99.450], ["M9", 194.159, 83.450], ["M9", 194.159, 85.450], ["M9", 194.159, 87.450], ["M9", 194.159, 89.450], ["M9", 194.159, 91.450], ["M9", 194.159, 93.450], ["M9", 194.159, 95.450], ["M9", 194.159, 97.450], ["M9", 194.159, 99.450], ["M9", 182.159, 133.450], ["M9", 182.159, 135.450], ["M9", 182.159, 137.450], ["M9", 182.159, 139.450], ["M9", 182.159, 141.450], ["M9", 182.159, 143.450], ["M9", 182.159, 145.450], ["M9", 182.159, 147.450], ["M9", 182.159, 149.450], ["M9", 188.159, 133.450], ["M9", 188.159, 135.450], ["M9", 188.159, 137.450], ["M9", 188.159, 139.450], ["M9", 188.159, 141.450], ["M9", 188.159, 143.450], ["M9", 188.159, 145.450], ["M9", 188.159, 147.450], ["M9", 188.159, 149.450], ["M9", 194.159, 133.450], ["M9", 194.159, 135.450], ["M9", 194.159, 137.450], ["M9", 194.159, 139.450], ["M9", 194.159, 141.450], ["M9", 194.159, 143.450], ["M9", 194.159, 145.450], ["M9", 194.159, 147.450], ["M9", 194.159, 149.450], ["M9", 182.159, 183.450], ["M9", 182.159, 185.450], ["M9", 182.159, 187.450], ["M9", 182.159, 189.450], ["M9", 182.159, 191.450], ["M9", 182.159, 193.450], ["M9", 182.159, 195.450], ["M9", 182.159, 197.450], ["M9", 182.159, 199.450], ["M9", 188.159, 183.450], ["M9", 188.159, 185.450], ["M9", 188.159, 187.450], ["M9", 188.159, 189.450], ["M9", 188.159, 191.450], ["M9", 188.159, 193.450], ["M9", 188.159, 195.450], ["M9", 188.159, 197.450], ["M9", 188.159, 199.450], ["M9", 194.159, 183.450], ["M9", 194.159, 185.450], ["M9", 194.159, 187.450], ["M9", 194.159, 189.450], ["M9", 194.159, 191.450], ["M9", 194.159, 193.450], ["M9", 194.159, 195.450], ["M9", 194.159, 197.450], ["M9", 194.159, 199.450], ["M9", 232.159, 33.450], ["M9", 232.159, 35.450], ["M9", 232.159, 37.450], ["M9", 232.159, 39.450], ["M9", 232.159, 41.450], ["M9", 232.159, 43.450], ["M9", 232.159, 45.450], ["M9", 232.159, 47.450], ["M9", 232.159, 49.450], ["M9", 238.159, 33.450], ["M9", 238.159, 35.450], ["M9", 238.159, 37.450], ["M9", 238.159, 39.450], ["M9", 238.159, 41.450], ["M9", 238.159, 43.450], ["M9", 238.159, 45.450], ["M9", 238.159, 47.450], ["M9", 238.159, 49.450], ["M9", 244.159, 33.450], ["M9", 244.159, 35.450], ["M9", 244.159, 37.450], ["M9", 244.159, 39.450], ["M9", 244.159, 41.450], ["M9", 244.159, 43.450], ["M9", 244.159, 45.450], ["M9", 244.159, 47.450], ["M9", 244.159, 49.450], ["M9", 232.159, 83.450], ["M9", 232.159, 85.450], ["M9", 232.159, 87.450], ["M9", 232.159, 89.450], ["M9", 232.159, 91.450], ["M9", 232.159, 93.450], ["M9", 232.159, 95.450], ["M9", 232.159, 97.450], ["M9", 232.159, 99.450], ["M9", 238.159, 83.450], ["M9", 238.159, 85.450], ["M9", 238.159, 87.450], ["M9", 238.159, 89.450], ["M9", 238.159, 91.450], ["M9", 238.159, 93.450], ["M9", 238.159, 95.450], ["M9", 238.159, 97.450], ["M9", 238.159, 99.450], ["M9", 244.159, 83.450], ["M9", 244.159, 85.450], ["M9", 244.159, 87.450], ["M9", 244.159, 89.450], ["M9", 244.159, 91.450], ["M9", 244.159, 93.450], ["M9", 244.159, 95.450], ["M9", 244.159, 97.450], ["M9", 244.159, 99.450], ["M9", 232.159, 133.450], ["M9", 232.159, 135.450], ["M9", 232.159, 137.450], ["M9", 232.159, 139.450], ["M9", 232.159, 141.450], ["M9", 232.159, 143.450], ["M9", 232.159, 145.450], ["M9", 232.159, 147.450], ["M9", 232.159, 149.450], ["M9", 238.159, 133.450], ["M9", 238.159, 135.450], ["M9", 238.159, 137.450], ["M9", 238.159, 139.450], ["M9", 238.159, 141.450], ["M9", 238.159, 143.450], ["M9", 238.159, 145.450], ["M9", 238.159, 147.450], ["M9", 238.159, 149.450], ["M9", 244.159, 133.450], ["M9", 244.159, 135.450], ["M9", 244.159, 137.450], ["M9", 244.159, 139.450], ["M9", 244.159, 141.450], ["M9", 244.159, 143.450], ["M9", 244.159, 145.450], ["M9", 244.159, 147.450], ["M9", 244.159, 149.450], ["M9", 232.159, 183.450], ["M9", 232.159, 185.450], ["M9", 232.159, 187.450], ["M9", 232.159, 189.450], ["M9", 232.159, 191.450], ["M9", 232.159, 193.450], ["M9", 232.159, 195.450], ["M9", 232.159, 197.450], ["M9", 232.159, 199.450], ["M9", 238.159, 183.450], ["M9", 238.159, 185.450], ["M9", 238.159, 187.450], ["M9", 238.159, 189.450], ["M9", 238.159, 191.450], ["M9", 238.159, 193.450], ["M9", 238.159, 195.450], ["M9", 238.159, 197.450], ["M9", 238.159, 199.450], ["M9", 244.159, 183.450], ["M9", 244.159, 185.450], ["M9", 244.159, 187.450], ["M9", 244.159, 189.450], ["M9", 244.159, 191.450], ["M9", 244.159, 193.450], ["M9", 244.159, 195.450], ["M9", 244.159, 197.450], ["M9", 244.159, 199.450]]
sources.VSS = [["M9", 7.159, 8.450], ["M9", 7.159, 10.450], ["M9", 7.159, 12.450], ["M9", 7.159, 14.450], ["M9", 7.159, 16.450], ["M9", 7.159, 18.450], ["M9", 7.159, 20.450], ["M9", 7.159, 22.450], ["M9", 7.159, 24.450], ["M9", 13.159, 8.450], ["M9", 13.159, 10.450], ["M9", 13.159, 12.450], ["M9", 13.159, 14.450], ["M9", 13.159, 16.450], ["M9", 13.159, 18.450], ["M9", 13.159, 20.450], ["M9", 13.159, 22.450], ["M9", 13.159, 24.450], ["M9", 19.159, 8.450], ["M9", 19.159, 10.450], ["M9", 19.159, 12.450], ["M9", 19.159, 14.450], ["M9", 19.159, 16.450], ["M9", 19.159, 18.450], ["M9", 19.159, 20.450], ["M9", 19.159, 22.450], ["M9", 19.159, 24.450], ["M9", 7.159, 58.450], ["M9", 7.159, 60.450], ["M9", 7.159, 62.450], ["M9", 7.159, 64.450], ["M9", 7.159, 66.450], ["M9", 7.159, 68.450], ["M9", 7.159, 70.450], ["M9", 7.159, 72.450], ["M9", 7.159, 74.450], ["M9", 13.159, 58.450], ["M9", 13.159, 60.450], ["M9", 13.159, 62.450], ["M9", 13.159, 64.450], ["M9", 13.159, 66.450], ["M9", 13.159, 68.450], ["M9", 13.159, 70.450], ["M9", 13.159, 72.450], ["M9", 13.159, 74.450], ["M9", 19.159, 58.450], ["M9", 19.159, 60.450], ["M9", 19.159, 62.450], ["M9", 19.159, 64.450], ["M9", 19.159, 66.450], ["M9", 19.159, 68.450], ["M9", 19.159, 70.450], ["M9", 19.159, 72.450], ["M9", 19.159, 74.450], ["M9", 7.159, 108.450], ["M9", 7.159, 110.450], ["M9", 7.159, 112.450], ["M9", 7.159, 114.450], ["M9", 7.159, 116.450], ["M9", 7.159, 118.450], ["M9", 7.159, 120.450], ["M9", 7.159, 122.450], ["M9", 7.159, 124.450], ["M9", 13.159, 108.450], ["M9", 13.159, 110.450], ["M9", 13.159, 112.450], ["M9", 13.159, 114.450], ["M9", 13.159, 116.450], ["M9", 13.159, 118.450], ["M9", 13.159, 120.450], ["M9", 13.159, 122.450], ["M9", 13.159, 124.450], ["M9", 19.159, 108.450], ["M9", 19.159, 110.450], ["M9", 19.159, 112.450], ["M9", 19.159, 114.450], ["M9", 19.159, 116.450], ["M9", 19.159, 118.450], ["M9", 19.159, 120.450], ["M9", 19.159, 122.450], ["M9", 19.159, 124.450], ["M9", 7.159, 158.450], ["M9", 7.159, 160.450], ["M9", 7.159, 162.450], ["M9", 7.159, 164.450], ["M9", 7.159, 166.450], ["M9", 7.159, 168.450], ["M9", 7.159, 170.450], ["M9", 7.159, 172.450], ["M9", 7.159, 174.450], ["M9", 13.159, 158.450], ["M9", 13.159, 160.450], ["M9", 13.159, 162.450], ["M9", 13.159, 164.450], ["M9", 13.159, 166.450], ["M9", 13.159, 168.450], ["M9", 13.159, 170.450], ["M9", 13.159, 172.450], ["M9", 13.159, 174.450], ["M9", 19.159, 158.450], ["M9", 19.159, 160.450], ["M9", 19.159, 162.450], ["M9", 19.159, 164.450], ["M9", 19.159, 166.450], ["M9", 19.159, 168.450], ["M9", 19.159, 170.450], ["M9", 19.159, 172.450], ["M9", 19.159, 174.450], ["M9", 57.159, 8.450], ["M9", 57.159, 10.450], ["M9", 57.159, 12.450], ["M9", 57.159, 14.450], ["M9", 57.159, 16.450], ["M9", 57.159, 18.450], ["M9", 57.159, 20.450], ["M9", 57.159, 22.450], ["M9", 57.159, 24.450], ["M9", 63.159, 8.450], ["M9", 63.159, 10.450], ["M9", 63.159, 12.450], ["M9", 63.159, 14.450], ["M9", 63.159, 16.450], ["M9", 63.159, 18.450], ["M9", 63.159, 20.450], ["M9", 63.159, 22.450], ["M9", 63.159, 24.450], ["M9", 69.159, 8.450], ["M9", 69.159, 10.450], ["M9", 69.159, 12.450], ["M9", 69.159, 14.450], ["M9", 69.159, 16.450], ["M9", 69.159, 18.450], ["M9", 69.159, 20.450], ["M9", 69.159, 22.450], ["M9", 69.159, 24.450], ["M9", 57.159, 58.450], ["M9", 57.159, 60.450], ["M9", 57.159, 62.450], ["M9", 57.159, 64.450], ["M9", 57.159, 66.450], ["M9", 57.159, 68.450], ["M9", 57.159, 70.450], ["M9", 57.159, 72.450], ["M9", 57.159, 74.450], ["M9", 63.159, 58.450], ["M9", 63.159, 60.450], ["M9", 63.159, 62.450], ["M9", 63.159, 64.450], ["M9", 63.159, 66.450], ["M9", 63.159, 68.450], ["M9", 63.159, 70.450], ["M9", 63.159, 72.450], ["M9", 63.159, 74.450], ["M9", 69.159, 58.450], ["M9", 69.159, 60.450], ["M9", 69.159, 62.450], ["M9", 69.159, 64.450], ["M9", 69.159, 66.450], ["M9", 69.159, 68.450], ["M9", 69.159, 70.450], ["M9", 69.159, 72.450], ["M9", 69.159, 74.450], ["M9", 57.159, 108.450], ["M9", 57.159, 110.450], ["M9", 57.159, 112.450], ["M9", 57.159, 114.450], ["M9", 57.159, 116.450], ["M9", 57.159, 118.450], ["M9", 57.159, 120.450], ["M9", 57.159, 122.450], ["M9", 57.159, 124.450], ["M9", 63.159, 108.450], ["M9", 63.159, 110.450], ["M9", 63.159, 112.450], ["M9", 63.159, 114.450], ["M9", 63.159, 116.450], ["M9", 63.159, 118.450], ["M9", 63.159, 120.450], ["M9", 63.159, 122.450], ["M9", 63.159, 124.450], ["M9", 69.159, 108.450], ["M9", 69.159, 110.450], ["M9", 69.159, 112.450], ["M9", 69.159, 114.450], ["M9", 69.159, 116.450], ["M9", 69.159, 118.450], ["M9", 69.159, 120.450], ["M9", 69.159, 122.450], ["M9", 69.159, 124.450], ["M9", 57.159, 158.450], ["M9", 57.159, 160.450], ["M9", 57.159, 162.450], ["M9", 57.159, 164.450], ["M9", 57.159, 166.450], ["M9", 57.159, 168.450], ["M9", 57.159, 170.450], ["M9", 57.159, 172.450], ["M9", 57.159, 174.450], ["M9", 63.159, 158.450], ["M9", 63.159, 160.450], ["M9", 63.159, 162.450], ["M9", 63.159, 164.450], ["M9", 63.159, 166.450], ["M9", 63.159, 168.450], ["M9", 63.159, 170.450], ["M9", 63.159, 172.450], ["M9", 63.159, 174.450], ["M9", 69.159, 158.450], ["M9", 69.159, 160.450], ["M9", 69.159, 162.450], ["M9", 69.159, 164.450], ["M9", 69.159, 166.450], ["M9", 69.159, 168.450], ["M9", 69.159, 170.450], ["M9", 69.159, 172.450], ["M9", 69.159, 174.450], ["M9", 107.159, 8.450], ["M9", 107.159, 10.450], ["M9", 107.159, 12.450], ["M9", 107.159, 14.450], ["M9", 107.159, 16.450], ["M9", 107.159, 18.450], ["M9", 107.159, 20.450], ["M9", 107.159, 22.450], ["M9", 107.159, 24.450], ["M9", 113.159, 8.450], ["M9", 113.159, 10.450], ["M9", 113.159, 12.450], ["M9", 113.159, 14.450], ["M9", 113.159, 16.450], ["M9", 113.159, 18.450], ["M9", 113.159, 20.450], ["M9", 113.159, 22.450], ["M9", 113.159, 24.450], ["M9", 119.159, 8.450], ["M9", 119.159, 10.450], ["M9", 119.159, 12.450], ["M9", 119.159, 14.450], ["M9", 119.159, 16.450], ["M9", 119.159, 18.450], ["M9", 119.159, 20.450], ["M9", 119.159, 22.450], ["M9", 119.159, 24.450], ["M9", 107.159, 58.450], ["M9", 107.159, 60.450], ["M9", 107.159, 62.450], ["M9", 107.159, 64.450], ["M9", 107.159, 66.450], ["M9", 107.159, 68.450], ["M9", 107.159, 70.450], ["M9", 107.159, 72.450], ["M9", 107.159, 74.450], ["M9", 113.159, 58.450], ["M9", 113.159, 60.450], ["M9", 113.159, 62.450], ["M9", 113.159, 64.450], ["M9", 113.159, 66.450], ["M9", 113.159, 68.450], ["M9", 113.159, 70.450], ["M9", 113.159, 72.450], ["M9", 113.159, 74.450], ["M9", 119.159, 58.450], ["M9", 119.159, 60.450], ["M9", 119.159, 62.450], ["M9", 119.159, 64.450], ["M9", 119.159, 66.450], ["M9", 119.159, 68.450], ["M9", 119.159, 70.450], ["M9", 119.159, 72.450], ["M9", 119.159, 74.450], ["M9", 107.159, 108.450], ["M9", 107.159, 110.450], ["M9", 107.159, 112.450], ["M9", 107.159, 114.450], ["M9", 107.159, 116.450], ["M9", 107.159, 118.450], ["M9", 107.159, 120.450], ["M9", 107.159, 122.450], ["M9", 107.159, 124.450], ["M9", 113.159, 108.450], ["M9", 113.159, 110.450], ["M9", 113.159, 112.450], ["M9", 113.159, 114.450], ["M9", 113.159, 116.450], ["M9", 113.159, 118.450], ["M9", 113.159, 120.450], ["M9", 113.159, 122.450], ["M9", 113.159, 124.450], ["M9", 119.159, 108.450], ["M9", 119.159, 110.450], ["M9", 119.159, 112.450], ["M9", 119.159, 114.450], ["M9", 119.159, 116.450], ["M9", 119.159, 118.450], ["M9", 119.159, 120.450], ["M9", 119.159, 122.450], ["M9", 119.159, 124.450], ["M9", 107.159, 158.450], ["M9", 107.159, 160.450], ["M9", 107.159, 162.450], ["M9", 107.159, 164.450], ["M9", 107.159, 166.450], ["M9", 107.159, 168.450], ["M9", 107.159, 170.450], ["M9", 107.159, 172.450], ["M9", 107.159, 174.450], ["M9", 113.159, 158.450], ["M9", 113.159, 160.450], ["M9", 113.159, 162.450], ["M9", 113.159, 164.450], ["M9", 113.159, 166.450], ["M9", 113.159, 168.450], ["M9", 113.159, 170.450], ["M9", 113.159, 172.450], ["M9", 113.159, 174.450], ["M9", 119.159, 158.450], ["M9", 119.159, 160.450], ["M9", 119.159, 162.450], ["M9", 119.159, 164.450], ["M9", 119.159, 166.450], ["M9", 119.159, 168.450], ["M9", 119.159, 170.450], ["M9", 119.159, 172.450], ["M9", 119.159, 174.450], ["M9", 157.159, 8.450], ["M9", 157.159, 10.450], ["M9", 157.159, 12.450], ["M9", 157.159, 14.450], ["M9", 157.159, 16.450], ["M9", 157.159, 18.450], ["M9", 157.159, 20.450], ["M9", 157.159, 22.450], ["M9", 157.159, 24.450], ["M9", 163.159, 8.450], ["M9", 163.159, 10.450], ["M9", 163.159, 12.450], ["M9", 163.159, 14.450], ["M9", 163.159, 16.450], ["M9", 163.159, 18.450], ["M9", 163.159, 20.450], ["M9", 163.159, 22.450], ["M9", 163.159, 24.450], ["M9", 169.159, 8.450], ["M9", 169.159, 10.450], ["M9", 169.159, 12.450], ["M9", 169.159, 14.450], ["M9", 169.159, 16.450], ["M9", 169.159, 18.450], ["M9", 169.159, 20.450], ["M9", 169.159, 22.450], ["M9", 169.159, 24.450], ["M9", 157.159, 58.450], ["M9", 157.159, 60.450], ["M9", 157.159, 62.450], ["M9", 157.159, 64.450], ["M9", 157.159, 66.450], ["M9", 157.159, 68.450], ["M9", 157.159, 70.450], ["M9", 157.159, 72.450], ["M9", 157.159, 74.450], ["M9", 163.159, 58.450], ["M9", 163.159, 60.450], ["M9", 163.159, 62.450], ["M9", 163.159, 64.450], ["M9", 163.159, 66.450], ["M9", 163.159, 68.450], ["M9", 163.159, 70.450], ["M9", 163.159, 72.450], ["M9", 163.159, 74.450], ["M9", 169.159, 58.450], ["M9", 169.159, 60.450], ["M9", 169.159, 62.450], ["M9", 169.159, 64.450], ["M9", 169.159, 66.450], ["M9", 169.159, 68.450], ["M9", 169.159, 70.450], ["M9", 169.159, 72.450], ["M9", 169.159, 74.450], ["M9", 157.159, 108.450], ["M9", 157.159, 110.450], ["M9", 157.159, 112.450], ["M9", 157.159, 114.450], ["M9", 157.159, 116.450], ["M9", 157.159, 118.450], ["M9", 157.159, 120.450], ["M9", 157.159, 122.450], ["M9", 157.159, 124.450], ["M9", 163.159, 108.450], ["M9", 163.159, 110.450], ["M9", 163.159, 112.450], ["M9", 163.159, 114.450], ["M9", 163.159, 116.450], ["M9", 163.159, 118.450], ["M9", 163.159, 120.450], ["M9", 163.159, 122.450], ["M9", 163.159, 124.450], ["M9", 169.159, 108.450], ["M9", 169.159, 110.450], ["M9", 169.159, 112.450], ["M9", 169.159, 114.450], ["M9", 169.159, 116.450], ["M9", 169.159, 118.450], ["M9", 169.159, 120.450], ["M9", 169.159, 122.450], ["M9", 169.159, 124.450], ["M9", 157.159, 158.450], ["M9", 157.159, 160.450], ["M9", 157.159, 162.450], ["M9", 157.159, 164.450], ["M9", 157.159, 166.450], ["M9", 157.159, 168.450], ["M9", 157.159, 170.450], ["M9", 157.159, 172.450], ["M9", 157.159, 174.450], ["M9", 163.159, 158.450], ["M9", 163.159, 160.450], ["M9", 163.159, 162.450], ["M9", 163.159, 164.450], ["M9", 163.159, 166.450], ["M9", 163.159, 168.450], ["M9", 163.159, 170.450], ["M9", 163.159, 172.450], ["M9", 163.159, 174.450], ["M9", 169.159, 158.450], ["M9", 169.159, 160.450], ["M9", 169.159, 162.450], ["M9", 169.159, 164.450], ["M9", 169.159, 166.450], ["M9", 169.159, 168.450], ["M9", 169.159, 170.450], ["M9", 169.159, 172.450], ["M9", 169.159, 174.450], ["M9", 207.159, 8.450], ["M9", 207.159, 10.450], ["M9", 207.159, 12.450], ["M9", 207.159, 14.450], ["M9", 207.159, 16.450], ["M9", 207.159, 18.450], ["M9", 207.159, 20.450], ["M9", 207.159, 22.450], ["M9", 207.159, 24.450], ["M9", 213.159, 8.450], ["M9", 213.159, 10.450], ["M9", 213.159, 12.450], ["M9", 213.159, 14.450], ["M9", 213.159, 16.450], ["M9", 213.159, 18.450], ["M9", 213.159, 20.450], ["M9", 213.159, 22.450], ["M9", 213.159, 24.450], ["M9", 219.159, 8.450], ["M9", 219.159, 10.450], ["M9", 219.159, 12.450], ["M9", 219.159, 14.450], ["M9", 219.159, 16.450], ["M9", 219.159, 18.450], ["M9", 219.159, 20.450], ["M9", 219.159, 22.450], ["M9", 219.159, 24.450], ["M9", 207.159, 58.450], ["M9", 207.159, 60.450], ["M9", 207.159, 62.450], ["M9", 207.159, 64.450], ["M9", 207.159, 66.450], ["M9", 207.159, 68.450], ["M9", 207.159, 70.450], ["M9", 207.159, 72.450], ["M9", 207.159, 74.450], ["M9", 213.159, 58.450], ["M9", 213.159, 60.450], ["M9", 213.159, 62.450], ["M9", 213.159, 64.450], ["M9", 213.159, 66.450], ["M9", 213.159, 68.450], ["M9", 213.159, 70.450], ["M9", 213.159, 72.450], ["M9", 213.159, 74.450], ["M9", 219.159, 58.450], ["M9", 219.159, 60.450], ["M9", 219.159, 62.450], ["M9", 219.159, 64.450], ["M9", 219.159, 66.450], ["M9", 219.159, 68.450], ["M9", 219.159, 70.450], ["M9", 219.159, 72.450], ["M9", 219.159, 74.450], ["M9", 207.159, 108.450], ["M9", 207.159, 110.450], ["M9", 207.159, 112.450], ["M9", 207.159, 114.450], ["M9", 207.159, 116.450], ["M9", 207.159, 118.450], ["M9", 207.159, 120.450], ["M9", 207.159, 122.450], ["M9", 207.159, 124.450], ["M9", 213.159, 108.450], ["M9", 213.159, 110.450], ["M9", 213.159, 112.450], ["M9", 213.159, 114.450], ["M9", 213.159, 116.450], ["M9", 213.159, 118.450], ["M9", 213.159, 120.450], ["M9", 213.159, 122.450], ["M9", 213.159, 124.450], ["M9", 219.159, 108.450], ["M9", 219.159, 110.450], ["M9", 219.159, 112.450], ["M9", 219.159, 114.450], ["M9", 219.159, 116.450], ["M9", 219.159, 118.450], ["M9", 219.159, 120.450], ["M9", 219.159, 122.450], ["M9", 219.159, 124.450], ["M9", 207.159, 158.450], ["M9", 207.159, 160.450], ["M9", 207.159, 162.450], ["M9", 207.159, 164.450], ["M9", 207.159, 166.450], ["M9", 207.159, 168.450], ["M9", 207.159, 170.450], ["M9", 207.159, 172.450], ["M9", 207.159, 174.450], ["M9", 213.159, 158.450], ["M9", 213.159, 160.450], ["M9", 213.159, 162.450], ["M9", 213.159, 164.450], ["M9", 213.159, 166.450], ["M9", 213.159, 168.450], ["M9", 213.159, 170.450], ["M9", 213.159, 172.450], ["M9", 213.159, 174.450], ["M9", 219.159, 158.450], ["M9", 219.159, 160.450], ["M9", 219.159, 162.450], ["M9", 219.159, 164.450], ["M9", 219.159, 166.450], ["M9", 219.159, 168.450], ["M9", 219.159, 170.450], ["M9", 219.159, 172.450], ["M9", 219.159, 174.450], ["M9", 257.159, 8.450], ["M9", 257.159, 10.450], ["M9", 257.159, 12.450], ["M9", 257.159, 14.450], ["M9", 257.159, 16.450], ["M9", 257.159, 18.450], ["M9", 257.159, 20.450], ["M9", 257.159, 22.450], ["M9", 257.159, 24.450], ["M9", 263.159, 8.450], ["M9", 263.159, 10.450], ["M9", 263.159, 12.450], ["M9", 263.159, 14.450], ["M9", 263.159, 16.450], ["M9", 263.159, 18.450], ["M9", 263.159, 20.450], ["M9", 263.159, 22.450], ["M9", 263.159, 24.450], ["M9", 269.159, 8.450], ["M9", 269.159, 10.450], ["M9", 269.159, 12.450], ["M9", 269.159, 14.450], ["M9", 269.159, 16.450], ["M9", 269.159, 18.450], ["M9", 269.159, 20.450], ["M9", 269.159, 22.450], ["M9", 269.159, 24.450], ["M9", 257.159, 58.450], ["M9", 257.159, 60.450], ["M9", 257.159, 62.450], ["M9", 257.159, 64.450], ["M9", 257.159, 66.450], ["M9", 257.159, 68.450], ["M9", 257.159, 70.450], ["M9", 257.159, 72.450], ["M9", 257.159, 74.450], ["M9", 263.159, 58.450], ["M9", 263.159, 60.450], ["M9", 263.159, 62.450], ["M9", 263.159, 64.450], ["M9", 263.159, 66.450], ["M9", 263.159, 68.450], ["M9", 263.159, 70.450], ["M9", 263.159, 72.450], ["M9", 263.159, 74.450], ["M9", 269.159, 58.450], ["M9", 269.159, 60.450], ["M9", 269.159, 62.450], ["M9", 269.159, 64.450], ["M9", 269.159, 66.450], ["M9", 269.159, 68.450], ["M9", 269.159, 70.450], ["M9", 269.159, 72.450], ["M9", 269.159, 74.450], ["M9", 257.159, 108.450], ["M9", 257.159, 110.450], ["M9", 257.159, 112.450], ["M9", 257.159, 114.450], ["M9", 257.159, 116.450], ["M9", 257.159, 118.450], ["M9", 257.159, 120.450], ["M9", 257.159, 122.450], ["M9", 257.159, 124.450], ["M9", 263.159, 108.450], ["M9", 263.159, 110.450], ["M9", 263.159, 112.450], ["M9", 263.159, 114.450], ["M9", 263.159, 116.450], ["M9", 263.159, 118.450], ["M9", 263.159, 120.450], ["M9", 263.159, 122.450], ["M9", 263.159, 124.450], ["M9", 269.159, 108.450], ["M9", 269.159, 110.450], ["M9", 269.159, 112.450], ["M9", 269.159, 114.450], ["M9", 269.159, 116.450], ["M9", 269.159, 118.450], ["M9", 269.159, 120.450], ["M9", 269.159, 122.450], ["M9", 269.159, 124.450], ["M9", 257.159, 158.450], ["M9", 257.159, 160.450], ["M9", 257.159, 162.450], ["M9", 257.159, 164.450], ["M9", 257.159, 166.450], ["M9", 257.159, 168.450], ["M9", 257.159, 170.450], ["M9", 257.159, 172.450], ["M9", 257.159, 174.450], ["M9", 263.159, 158.450], ["M9", 263.159, 160.450], ["M9", 263.159, 162.450], ["M9", 263.159, 164.450], ["M9", 263.159, 166.450], ["M9", 263.159, 168.450], ["M9", 263.159, 170.450], ["M9", 263.159, 172.450], ["M9", 263.159, 174.450], ["M9", 269.159, 158.450], ["M9", 269.159, 160.450], ["M9", 269.159, 162.450], ["M9", 269.159, 164.450], ["M9", 269.159, 166.450], ["M9", 269.159, 168.450], ["M9", 269.159, 170.450], ["M9", 269.159, 172.450], ["M9", 269.159, 174.450]]
