# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 33.293, 34.260], ["M9", 33.293, 36.260], ["M9", 33.293, 38.260], ["M9", 33.293, 40.260], ["M9", 33.293, 42.260], ["M9", 33.293, 44.260], ["M9", 33.293, 46.260], ["M9", 33.293, 48.260], ["M9", 33.293, 50.260], ["M9", 39.293, 34.260], ["M9", 39.293, 36.260], ["M9", 39.293, 38.260], ["M9", 39.293, 40.260], ["M9", 39.293, 42.260], ["M9", 39.293, 44.260], ["M9", 39.293, 46.260], ["M9", 39.293, 48.260], ["M9", 39.293, 50.260], ["M9", 45.293, 34.260], ["M9", 45.293, 36.260], ["M9", 45.293, 38.260], ["M9", 45.293, 40.260], ["M9", 45.293, 42.260], ["M9", 45.293, 44.260], ["M9", 45.293, 46.260], ["M9", 45.293, 48.260], ["M9", 45.293, 50.260], ["M9", 33.293, 84.260], ["M9", 33.293, 86.260], ["M9", 33.293, 88.260], ["M9", 33.293, 90.260], ["M9", 33.293, 92.260], ["M9", 33.293, 94.260], ["M9", 33.293, 96.260], ["M9", 33.293, 98.260], ["M9", 33.293, 100.260], ["M9", 39.293, 84.260], ["M9", 39.293, 86.260], ["M9", 39.293, 88.260], ["M9", 39.293, 90.260], ["M9", 39.293, 92.260], ["M9", 39.293, 94.260], ["M9", 39.293, 96.260], ["M9", 39.293, 98.260], ["M9", 39.293, 100.260], ["M9", 45.293, 84.260], ["M9", 45.293, 86.260], ["M9", 45.293, 88.260], ["M9", 45.293, 90.260], ["M9", 45.293, 92.260], ["M9", 45.293, 94.260], ["M9", 45.293, 96.260], ["M9", 45.293, 98.260], ["M9", 45.293, 100.260], ["M9", 33.293, 134.260], ["M9", 33.293, 136.260], ["M9", 33.293, 138.260], ["M9", 33.293, 140.260], ["M9", 33.293, 142.260], ["M9", 33.293, 144.260], ["M9", 33.293, 146.260], ["M9", 33.293, 148.260], ["M9", 33.293, 150.260], ["M9", 39.293, 134.260], ["M9", 39.293, 136.260], ["M9", 39.293, 138.260], ["M9", 39.293, 140.260], ["M9", 39.293, 142.260], ["M9", 39.293, 144.260], ["M9", 39.293, 146.260], ["M9", 39.293, 148.260], ["M9", 39.293, 150.260], ["M9", 45.293, 134.260], ["M9", 45.293, 136.260], ["M9", 45.293, 138.260], ["M9", 45.293, 140.260], ["M9", 45.293, 142.260], ["M9", 45.293, 144.260], ["M9", 45.293, 146.260], ["M9", 45.293, 148.260], ["M9", 45.293, 150.260], ["M9", 33.293, 184.260], ["M9", 33.293, 186.260], ["M9", 33.293, 188.260], ["M9", 33.293, 190.260], ["M9", 33.293, 192.260], ["M9", 33.293, 194.260], ["M9", 33.293, 196.260], ["M9", 33.293, 198.260], ["M9", 33.293, 200.260], ["M9", 39.293, 184.260], ["M9", 39.293, 186.260], ["M9", 39.293, 188.260], ["M9", 39.293, 190.260], ["M9", 39.293, 192.260], ["M9", 39.293, 194.260], ["M9", 39.293, 196.260], ["M9", 39.293, 198.260], ["M9", 39.293, 200.260], ["M9", 45.293, 184.260], ["M9", 45.293, 186.260], ["M9", 45.293, 188.260], ["M9", 45.293, 190.260], ["M9", 45.293, 192.260], ["M9", 45.293, 194.260], ["M9", 45.293, 196.260], ["M9", 45.293, 198.260], ["M9", 45.293, 200.260], ["M9", 83.293, 34.260], ["M9", 83.293, 36.260], ["M9", 83.293, 38.260], ["M9", 83.293, 40.260], ["M9", 83.293, 42.260], ["M9", 83.293, 44.260], ["M9", 83.293, 46.260], ["M9", 83.293, 48.260], ["M9", 83.293, 50.260], ["M9", 89.293, 34.260], ["M9", 89.293, 36.260], ["M9", 89.293, 38.260], ["M9", 89.293, 40.260], ["M9", 89.293, 42.260], ["M9", 89.293, 44.260], ["M9", 89.293, 46.260], ["M9", 89.293, 48.260], ["M9", 89.293, 50.260], ["M9", 95.293, 34.260], ["M9", 95.293, 36.260], ["M9", 95.293, 38.260], ["M9", 95.293, 40.260], ["M9", 95.293, 42.260], ["M9", 95.293, 44.260], ["M9", 95.293, 46.260], ["M9", 95.293, 48.260], ["M9", 95.293, 50.260], ["M9", 83.293, 84.260], ["M9", 83.293, 86.260], ["M9", 83.293, 88.260], ["M9", 83.293, 90.260], ["M9", 83.293, 92.260], ["M9", 83.293, 94.260], ["M9", 83.293, 96.260], ["M9", 83.293, 98.260], ["M9", 83.293, 100.260], ["M9", 89.293, 84.260], ["M9", 89.293, 86.260], ["M9", 89.293, 88.260], ["M9", 89.293, 90.260], ["M9", 89.293, 92.260], ["M9", 89.293, 94.260], ["M9", 89.293, 96.260], ["M9", 89.293, 98.260], ["M9", 89.293, 100.260], ["M9", 95.293, 84.260], ["M9", 95.293, 86.260], ["M9", 95.293, 88.260], ["M9", 95.293, 90.260], ["M9", 95.293, 92.260], ["M9", 95.293, 94.260], ["M9", 95.293, 96.260], ["M9", 95.293, 98.260], ["M9", 95.293, 100.260], ["M9", 83.293, 134.260], ["M9", 83.293, 136.260], ["M9", 83.293, 138.260], ["M9", 83.293, 140.260], ["M9", 83.293, 142.260], ["M9", 83.293, 144.260], ["M9", 83.293, 146.260], ["M9", 83.293, 148.260], ["M9", 83.293, 150.260], ["M9", 89.293, 134.260], ["M9", 89.293, 136.260], ["M9", 89.293, 138.260], ["M9", 89.293, 140.260], ["M9", 89.293, 142.260], ["M9", 89.293, 144.260], ["M9", 89.293, 146.260], ["M9", 89.293, 148.260], ["M9", 89.293, 150.260], ["M9", 95.293, 134.260], ["M9", 95.293, 136.260], ["M9", 95.293, 138.260], ["M9", 95.293, 140.260], ["M9", 95.293, 142.260], ["M9", 95.293, 144.260], ["M9", 95.293, 146.260], ["M9", 95.293, 148.260], ["M9", 95.293, 150.260], ["M9", 83.293, 184.260], ["M9", 83.293, 186.260], ["M9", 83.293, 188.260], ["M9", 83.293, 190.260], ["M9", 83.293, 192.260], ["M9", 83.293, 194.260], ["M9", 83.293, 196.260], ["M9", 83.293, 198.260], ["M9", 83.293, 200.260], ["M9", 89.293, 184.260], ["M9", 89.293, 186.260], ["M9", 89.293, 188.260], ["M9", 89.293, 190.260], ["M9", 89.293, 192.260], ["M9", 89.293, 194.260], ["M9", 89.293, 196.260], ["M9", 89.293, 198.260], ["M9", 89.293, 200.260], ["M9", 95.293, 184.260], ["M9", 95.293, 186.260], ["M9", 95.293, 188.260], ["M9", 95.293, 190.260], ["M9", 95.293, 192.260], ["M9", 95.293, 194.260], ["M9", 95.293, 196.260], ["M9", 95.293, 198.260], ["M9", 95.293, 200.260], ["M9", 133.293, 34.260], ["M9", 133.293, 36.260], ["M9", 133.293, 38.260], ["M9", 133.293, 40.260], ["M9", 133.293, 42.260], ["M9", 133.293, 44.260], ["M9", 133.293, 46.260], ["M9", 133.293, 48.260], ["M9", 133.293, 50.260], ["M9", 139.293, 34.260], ["M9", 139.293, 36.260], ["M9", 139.293, 38.260], ["M9", 139.293, 40.260], ["M9", 139.293, 42.260], ["M9", 139.293, 44.260], ["M9", 139.293, 46.260], ["M9", 139.293, 48.260], ["M9", 139.293, 50.260], ["M9", 145.293, 34.260], ["M9", 145.293, 36.260], ["M9", 145.293, 38.260], ["M9", 145.293, 40.260], ["M9", 145.293, 42.260], ["M9", 145.293, 44.260], ["M9", 145.293, 46.260], ["M9", 145.293, 48.260], ["M9", 145.293, 50.260], ["M9", 133.293, 84.260], ["M9", 133.293, 86.260], ["M9", 133.293, 88.260], ["M9", 133.293, 90.260], ["M9", 133.293, 92.260], ["M9", 133.293, 94.260], ["M9", 133.293, 96.260], ["M9", 133.293, 98.260], ["M9", 133.293, 100.260], ["M9", 139.293, 84.260], ["M9", 139.293, 86.260], ["M9", 139.293, 88.260], ["M9", 139.293, 90.260], ["M9", 139.293, 92.260], ["M9", 139.293, 94.260], ["M9", 139.293, 96.260], ["M9", 139.293, 98.260], ["M9", 139.293, 100.260], ["M9", 145.293, 84.260], ["M9", 145.293, 86.260], ["M9", 145.293, 88.260], ["M9", 145.293, 90.260], ["M9", 145.293, 92.260], ["M9", 145.293, 94.260], ["M9", 145.293, 96.260], ["M9", 145.293, 98.260], ["M9", 145.293, 100.260], ["M9", 133.293, 134.260], ["M9", 133.293, 136.260], ["M9", 133.293, 138.260], ["M9", 133.293, 140.260], ["M9", 133.293, 142.260], ["M9", 133.293, 144.260], ["M9", 133.293, 146.260], ["M9", 133.293, 148.260], ["M9", 133.293, 150.260], ["M9", 139.293, 134.260], ["M9", 139.293, 136.260], ["M9", 139.293, 138.260], ["M9", 139.293, 140.260], ["M9", 139.293, 142.260], ["M9", 139.293, 144.260], ["M9", 139.293, 146.260], ["M9", 139.293, 148.260], ["M9", 139.293, 150.260], ["M9", 145.293, 134.260], ["M9", 145.293, 136.260], ["M9", 145.293, 138.260], ["M9", 145.293, 140.260], ["M9", 145.293, 142.260], ["M9", 145.293, 144.260], ["M9", 145.293, 146.260], ["M9", 145.293, 148.260], ["M9", 145.293, 150.260], ["M9", 133.293, 184.260], ["M9", 133.293, 186.260], ["M9", 133.293, 188.260], ["M9", 133.293, 190.260], ["M9", 133.293, 192.260], ["M9", 133.293, 194.260], ["M9", 133.293, 196.260], ["M9", 133.293, 198.260], ["M9", 133.293, 200.260], ["M9", 139.293, 184.260], ["M9", 139.293, 186.260], ["M9", 139.293, 188.260], ["M9", 139.293, 190.260], ["M9", 139.293, 192.260], ["M9", 139.293, 194.260], ["M9", 139.293, 196.260], ["M9", 139.293, 198.260], ["M9", 139.293, 200.260], ["M9", 145.293, 184.260], ["M9", 145.293, 186.260], ["M9", 145.293, 188.260], ["M9", 145.293, 190.260], ["M9", 145.293, 192.260], ["M9", 145.293, 194.260], ["M9", 145.293, 196.260], ["M9", 145.293, 198.260], ["M9", 145.293, 200.260], ["M9", 183.293, 34.260], ["M9", 183.293, 36.260], ["M9", 183.293, 38.260], ["M9", 183.293, 40.260], ["M9", 183.293, 42.260], ["M9", 183.293, 44.260], ["M9", 183.293, 46.260], ["M9", 183.293, 48.260], ["M9", 183.293, 50.260], ["M9", 189.293, 34.260], ["M9", 189.293, 36.260], ["M9", 189.293, 38.260], ["M9", 189.293, 40.260], ["M9", 189.293, 42.260], ["M9", 189.293, 44.260], ["M9", 189.293, 46.260], ["M9", 189.293, 48.260], ["M9", 189.293, 50.260], ["M9", 195.293, 34.260], ["M9", 195.293, 36.260], ["M9", 195.293, 38.260], ["M9", 195.293, 40.260], ["M9", 195.293, 42.260], ["M9", 195.293, 44.260], ["M9", 195.293, 46.260], ["M9", 195.293, 48.260], ["M9", 195.293, 50.260], ["M9", 183.293, 84.260], ["M9", 183.293, 86.260], ["M9", 183.293, 88.260], ["M9", 183.293, 90.260], ["M9", 183.293, 92.260], ["M9", 183.293, 94.260], ["M9", 183.293, 96.260], ["M9", 183.293, 98.260], ["M9", 183.293, 100.260], ["M9", 189.293, 84.260], ["M9", 189.293, 86.260], ["M9", 189.293, 88.260], ["M9", 189.293, 90.260], ["M9", 189.293, 92.260], ["M9", 189.293, 94.260], ["M9", 189.293, 96.260], ["M9", 189.293, 98.260], ["M9", 189.293, 100.260], ["M9", 195.293, 84.260], ["M9", 195.293, 86.260], ["M9", 195.293, 88.260], ["M9", 195.293, 90.260], ["M9", 195.293, 92.260], ["M9", 195.293, 94.260], ["M9", 195.293, 96.260], ["M9", 195.293, 98.260], ["M9", 195.293, 100.260], ["M9", 183.293, 134.260], ["M9", 183.293, 136.260], ["M9", 183.293, 138.260], ["M9", 183.293, 140.260], ["M9", 183.293, 142.260], ["M9", 183.293, 144.260], ["M9", 183.293, 146.260], ["M9", 183.293, 148.260], ["M9", 183.293, 150.260], ["M9", 189.293, 134.260], ["M9", 189.293, 136.260], ["M9", 189.293, 138.260], ["M9", 189.293, 140.260], ["M9", 189.293, 142.260], ["M9", 189.293, 144.260], ["M9", 189.293, 146.260], ["M9", 189.293, 148.260], ["M9", 189.293, 150.260], ["M9", 195.293, 134.260], ["M9", 195.293, 136.260], ["M9", 195.293, 138.260], ["M9", 195.293, 140.260], ["M9", 195.293, 142.260], ["M9", 195.293, 144.260], ["M9", 195.293, 146.260], ["M9", 195.293, 148.260], ["M9", 195.293, 150.260], ["M9", 183.293, 184.260], ["M9", 183.293, 186.260], ["M9", 183.293, 188.260], ["M9", 183.293, 190.260], ["M9", 183.293, 192.260], ["M9", 183.293, 194.260], ["M9", 183.293, 196.260], ["M9", 183.293, 198.260], ["M9", 183.293, 200.260], ["M9", 189.293, 184.260], ["M9", 189.293, 186.260], ["M9", 189.293, 188.260], ["M9", 189.293, 190.260], ["M9", 189.293, 192.260], ["M9", 189.293, 194.260], ["M9", 189.293, 196.260], ["M9", 189.293, 198.260], ["M9", 189.293, 200.260], ["M9", 195.293, 184.260], ["M9", 195.293, 186.260], ["M9", 195.293, 188.260], ["M9", 195.293, 190.260], ["M9", 195.293, 192.260], ["M9", 195.293, 194.260], ["M9", 195.293, 196.260], ["M9", 195.293, 198.260], ["M9", 195.293, 200.260], ["M9", 233.293, 34.260], ["M9", 233.293, 36.260], ["M9", 233.293, 38.260], ["M9", 233.293, 40.260], ["M9", 233.293, 42.260], ["M9", 233.293, 44.260], ["M9", 233.293, 46.260], ["M9", 233.293, 48.260], ["M9", 233.293, 50.260], ["M9", 239.293, 34.260], ["M9", 239.293, 36.260], ["M9", 239.293, 38.260], ["M9", 239.293, 40.260], ["M9", 239.293, 42.260], ["M9", 239.293, 44.260], ["M9", 239.293, 46.260], ["M9", 239.293, 48.260], ["M9", 239.293, 50.260], ["M9", 245.293, 34.260], ["M9", 245.293, 36.260], ["M9", 245.293, 38.260], ["M9", 245.293, 40.260], ["M9", 245.293, 42.260], ["M9", 245.293, 44.260], ["M9", 245.293, 46.260], ["M9", 245.293, 48.260], ["M9", 245.293, 50.260], ["M9", 233.293, 84.260], ["M9", 233.293, 86.260], ["M9", 233.293, 88.260], ["M9", 233.293, 90.260], ["M9", 233.293, 92.260], ["M9", 233.293, 94.260], ["M9", 233.293, 96.260], ["M9", 233.293, 98.260], ["M9", 233.293, 100.260], ["M9", 239.293, 84.260], ["M9", 239.293, 86.260], ["M9", 239.293, 88.260], ["M9", 239.293, 90.260], ["M9", 239.293, 92.260], ["M9", 239.293, 94.260], ["M9", 239.293, 96.260], ["M9", 239.293, 98.260], ["M9", 239.293, 100.260], ["M9", 245.293, 84.260], ["M9", 245.293, 86.260], ["M9", 245.293, 88.260], ["M9", 245.293, 90.260], ["M9", 245.293, 92.260], ["M9", 245.293, 94.260], ["M9", 245.293, 96.260], ["M9", 245.293, 98.260], ["M9", 245.293, 100.260], ["M9", 233.293, 134.260], ["M9", 233.293, 136.260], ["M9", 233.293, 138.260], ["M9", 233.293, 140.260], ["M9", 233.293, 142.260], ["M9", 233.293, 144.260], ["M9", 233.293, 146.260], ["M9", 233.293, 148.260], ["M9", 233.293, 150.260], ["M9", 239.293, 134.260], ["M9", 239.293, 136.260], ["M9", 239.293, 138.260], ["M9", 239.293, 140.260], ["M9", 239.293, 142.260], ["M9", 239.293, 144.260], ["M9", 239.293, 146.260], ["M9", 239.293, 148.260], ["M9", 239.293, 150.260], ["M9", 245.293, 134.260], ["M9", 245.293, 136.260], ["M9", 245.293, 138.260], ["M9", 245.293, 140.260], ["M9", 245.293, 142.260], ["M9", 245.293, 144.260], ["M9", 245.293, 146.260], ["M9", 245.293, 148.260], ["M9", 245.293, 150.260], ["M9", 233.293, 184.260], ["M9", 233.293, 186.260], ["M9", 233.293, 188.260], ["M9", 233.293, 190.260], ["M9", 233.293, 192.260], ["M9", 233.293, 194.260], ["M9", 233.293, 196.260], ["M9", 233.293, 198.260], ["M9", 233.293, 200.260], ["M9", 239.293, 184.260], ["M9", 239.293, 186.260], ["M9", 239.293, 188.260], ["M9", 239.293, 190.260], ["M9", 239.293, 192.260], ["M9", 239.293, 194.260], ["M9", 239.293, 196.260], ["M9", 239.293, 198.260], ["M9", 239.293, 200.260], ["M9", 245.293, 184.260], ["M9", 245.293, 186.260], ["M9", 245.293, 188.260], ["M9", 245.293, 190.260], ["M9", 245.293, 192.260], ["M9", 245.293, 194.260], ["M9", 245.293, 196.260], ["M9", 245.293, 198.260], ["M9", 245.293, 200.260]]
sources.VSS = [["M9", 8.293, 9.260], ["M9", 8.293, 11.260], ["M9", 8.293, 13.260], ["M9", 8.293, 15.260], ["M9", 8.293, 17.260], ["M9", 8.293, 19.260], ["M9", 8.293, 21.260], ["M9", 8.293, 23.260], ["M9", 8.293, 25.260], ["M9", 14.293, 9.260], ["M9", 14.293, 11.260], ["M9", 14.293, 13.260], ["M9", 14.293, 15.260], ["M9", 14.293, 17.260], ["M9", 14.293, 19.260], ["M9", 14.293, 21.260], ["M9", 14.293, 23.260], ["M9", 14.293, 25.260], ["M9", 20.293, 9.260], ["M9", 20.293, 11.260], ["M9", 20.293, 13.260], ["M9", 20.293, 15.260], ["M9", 20.293, 17.260], ["M9", 20.293, 19.260], ["M9", 20.293, 21.260], ["M9", 20.293, 23.260], ["M9", 20.293, 25.260], ["M9", 8.293, 59.260], ["M9", 8.293, 61.260], ["M9", 8.293, 63.260], ["M9", 8.293, 65.260], ["M9", 8.293, 67.260], ["M9", 8.293, 69.260], ["M9", 8.293, 71.260], ["M9", 8.293, 73.260], ["M9", 8.293, 75.260], ["M9", 14.293, 59.260], ["M9", 14.293, 61.260], ["M9", 14.293, 63.260], ["M9", 14.293, 65.260], ["M9", 14.293, 67.260], ["M9", 14.293, 69.260], ["M9", 14.293, 71.260], ["M9", 14.293, 73.260], ["M9", 14.293, 75.260], ["M9", 20.293, 59.260], ["M9", 20.293, 61.260], ["M9", 20.293, 63.260], ["M9", 20.293, 65.260], ["M9", 20.293, 67.260], ["M9", 20.293, 69.260], ["M9", 20.293, 71.260], ["M9", 20.293, 73.260], ["M9", 20.293, 75.260], ["M9", 8.293, 109.260], ["M9", 8.293, 111.260], ["M9", 8.293, 113.260], ["M9", 8.293, 115.260], ["M9", 8.293, 117.260], ["M9", 8.293, 119.260], ["M9", 8.293, 121.260], ["M9", 8.293, 123.260], ["M9", 8.293, 125.260], ["M9", 14.293, 109.260], ["M9", 14.293, 111.260], ["M9", 14.293, 113.260], ["M9", 14.293, 115.260], ["M9", 14.293, 117.260], ["M9", 14.293, 119.260], ["M9", 14.293, 121.260], ["M9", 14.293, 123.260], ["M9", 14.293, 125.260], ["M9", 20.293, 109.260], ["M9", 20.293, 111.260], ["M9", 20.293, 113.260], ["M9", 20.293, 115.260], ["M9", 20.293, 117.260], ["M9", 20.293, 119.260], ["M9", 20.293, 121.260], ["M9", 20.293, 123.260], ["M9", 20.293, 125.260], ["M9", 8.293, 159.260], ["M9", 8.293, 161.260], ["M9", 8.293, 163.260], ["M9", 8.293, 165.260], ["M9", 8.293, 167.260], ["M9", 8.293, 169.260], ["M9", 8.293, 171.260], ["M9", 8.293, 173.260], ["M9", 8.293, 175.260], ["M9", 14.293, 159.260], ["M9", 14.293, 161.260], ["M9", 14.293, 163.260], ["M9", 14.293, 165.260], ["M9", 14.293, 167.260], ["M9", 14.293, 169.260], ["M9", 14.293, 171.260], ["M9", 14.293, 173.260], ["M9", 14.293, 175.260], ["M9", 20.293, 159.260], ["M9", 20.293, 161.260], ["M9", 20.293, 163.260], ["M9", 20.293, 165.260], ["M9", 20.293, 167.260], ["M9", 20.293, 169.260], ["M9", 20.293, 171.260], ["M9", 20.293, 173.260], ["M9", 20.293, 175.260], ["M9", 58.293, 9.260], ["M9", 58.293, 11.260], ["M9", 58.293, 13.260], ["M9", 58.293, 15.260], ["M9", 58.293, 17.260], ["M9", 58.293, 19.260], ["M9", 58.293, 21.260], ["M9", 58.293, 23.260], ["M9", 58.293, 25.260], ["M9", 64.293, 9.260], ["M9", 64.293, 11.260], ["M9", 64.293, 13.260], ["M9", 64.293, 15.260], ["M9", 64.293, 17.260], ["M9", 64.293, 19.260], ["M9", 64.293, 21.260], ["M9", 64.293, 23.260], ["M9", 64.293, 25.260], ["M9", 70.293, 9.260], ["M9", 70.293, 11.260], ["M9", 70.293, 13.260], ["M9", 70.293, 15.260], ["M9", 70.293, 17.260], ["M9", 70.293, 19.260], ["M9", 70.293, 21.260], ["M9", 70.293, 23.260], ["M9", 70.293, 25.260], ["M9", 58.293, 59.260], ["M9", 58.293, 61.260], ["M9", 58.293, 63.260], ["M9", 58.293, 65.260], ["M9", 58.293, 67.260], ["M9", 58.293, 69.260], ["M9", 58.293, 71.260], ["M9", 58.293, 73.260], ["M9", 58.293, 75.260], ["M9", 64.293, 59.260], ["M9", 64.293, 61.260], ["M9", 64.293, 63.260], ["M9", 64.293, 65.260], ["M9", 64.293, 67.260], ["M9", 64.293, 69.260], ["M9", 64.293, 71.260], ["M9", 64.293, 73.260], ["M9", 64.293, 75.260], ["M9", 70.293, 59.260], ["M9", 70.293, 61.260], ["M9", 70.293, 63.260], ["M9", 70.293, 65.260], ["M9", 70.293, 67.260], ["M9", 70.293, 69.260], ["M9", 70.293, 71.260], ["M9", 70.293, 73.260], ["M9", 70.293, 75.260], ["M9", 58.293, 109.260], ["M9", 58.293, 111.260], ["M9", 58.293, 113.260], ["M9", 58.293, 115.260], ["M9", 58.293, 117.260], ["M9", 58.293, 119.260], ["M9", 58.293, 121.260], ["M9", 58.293, 123.260], ["M9", 58.293, 125.260], ["M9", 64.293, 109.260], ["M9", 64.293, 111.260], ["M9", 64.293, 113.260], ["M9", 64.293, 115.260], ["M9", 64.293, 117.260], ["M9", 64.293, 119.260], ["M9", 64.293, 121.260], ["M9", 64.293, 123.260], ["M9", 64.293, 125.260], ["M9", 70.293, 109.260], ["M9", 70.293, 111.260], ["M9", 70.293, 113.260], ["M9", 70.293, 115.260], ["M9", 70.293, 117.260], ["M9", 70.293, 119.260], ["M9", 70.293, 121.260], ["M9", 70.293, 123.260], ["M9", 70.293, 125.260], ["M9", 58.293, 159.260], ["M9", 58.293, 161.260], ["M9", 58.293, 163.260], ["M9", 58.293, 165.260], ["M9", 58.293, 167.260], ["M9", 58.293, 169.260], ["M9", 58.293, 171.260], ["M9", 58.293, 173.260], ["M9", 58.293, 175.260], ["M9", 64.293, 159.260], ["M9", 64.293, 161.260], ["M9", 64.293, 163.260], ["M9", 64.293, 165.260], ["M9", 64.293, 167.260], ["M9", 64.293, 169.260], ["M9", 64.293, 171.260], ["M9", 64.293, 173.260], ["M9", 64.293, 175.260], ["M9", 70.293, 159.260], ["M9", 70.293, 161.260], ["M9", 70.293, 163.260], ["M9", 70.293, 165.260], ["M9", 70.293, 167.260], ["M9", 70.293, 169.260], ["M9", 70.293, 171.260], ["M9", 70.293, 173.260], ["M9", 70.293, 175.260], ["M9", 108.293, 9.260], ["M9", 108.293, 11.260], ["M9", 108.293, 13.260], ["M9", 108.293, 15.260], ["M9", 108.293, 17.260], ["M9", 108.293, 19.260], ["M9", 108.293, 21.260], ["M9", 108.293, 23.260], ["M9", 108.293, 25.260], ["M9", 114.293, 9.260], ["M9", 114.293, 11.260], ["M9", 114.293, 13.260], ["M9", 114.293, 15.260], ["M9", 114.293, 17.260], ["M9", 114.293, 19.260], ["M9", 114.293, 21.260], ["M9", 114.293, 23.260], ["M9", 114.293, 25.260], ["M9", 120.293, 9.260], ["M9", 120.293, 11.260], ["M9", 120.293, 13.260], ["M9", 120.293, 15.260], ["M9", 120.293, 17.260], ["M9", 120.293, 19.260], ["M9", 120.293, 21.260], ["M9", 120.293, 23.260], ["M9", 120.293, 25.260], ["M9", 108.293, 59.260], ["M9", 108.293, 61.260], ["M9", 108.293, 63.260], ["M9", 108.293, 65.260], ["M9", 108.293, 67.260], ["M9", 108.293, 69.260], ["M9", 108.293, 71.260], ["M9", 108.293, 73.260], ["M9", 108.293, 75.260], ["M9", 114.293, 59.260], ["M9", 114.293, 61.260], ["M9", 114.293, 63.260], ["M9", 114.293, 65.260], ["M9", 114.293, 67.260], ["M9", 114.293, 69.260], ["M9", 114.293, 71.260], ["M9", 114.293, 73.260], ["M9", 114.293, 75.260], ["M9", 120.293, 59.260], ["M9", 120.293, 61.260], ["M9", 120.293, 63.260], ["M9", 120.293, 65.260], ["M9", 120.293, 67.260], ["M9", 120.293, 69.260], ["M9", 120.293, 71.260], ["M9", 120.293, 73.260], ["M9", 120.293, 75.260], ["M9", 108.293, 109.260], ["M9", 108.293, 111.260], ["M9", 108.293, 113.260], ["M9", 108.293, 115.260], ["M9", 108.293, 117.260], ["M9", 108.293, 119.260], ["M9", 108.293, 121.260], ["M9", 108.293, 123.260], ["M9", 108.293, 125.260], ["M9", 114.293, 109.260], ["M9", 114.293, 111.260], ["M9", 114.293, 113.260], ["M9", 114.293, 115.260], ["M9", 114.293, 117.260], ["M9", 114.293, 119.260], ["M9", 114.293, 121.260], ["M9", 114.293, 123.260], ["M9", 114.293, 125.260], ["M9", 120.293, 109.260], ["M9", 120.293, 111.260], ["M9", 120.293, 113.260], ["M9", 120.293, 115.260], ["M9", 120.293, 117.260], ["M9", 120.293, 119.260], ["M9", 120.293, 121.260], ["M9", 120.293, 123.260], ["M9", 120.293, 125.260], ["M9", 108.293, 159.260], ["M9", 108.293, 161.260], ["M9", 108.293, 163.260], ["M9", 108.293, 165.260], ["M9", 108.293, 167.260], ["M9", 108.293, 169.260], ["M9", 108.293, 171.260], ["M9", 108.293, 173.260], ["M9", 108.293, 175.260], ["M9", 114.293, 159.260], ["M9", 114.293, 161.260], ["M9", 114.293, 163.260], ["M9", 114.293, 165.260], ["M9", 114.293, 167.260], ["M9", 114.293, 169.260], ["M9", 114.293, 171.260], ["M9", 114.293, 173.260], ["M9", 114.293, 175.260], ["M9", 120.293, 159.260], ["M9", 120.293, 161.260], ["M9", 120.293, 163.260], ["M9", 120.293, 165.260], ["M9", 120.293, 167.260], ["M9", 120.293, 169.260], ["M9", 120.293, 171.260], ["M9", 120.293, 173.260], ["M9", 120.293, 175.260], ["M9", 158.293, 9.260], ["M9", 158.293, 11.260], ["M9", 158.293, 13.260], ["M9", 158.293, 15.260], ["M9", 158.293, 17.260], ["M9", 158.293, 19.260], ["M9", 158.293, 21.260], ["M9", 158.293, 23.260], ["M9", 158.293, 25.260], ["M9", 164.293, 9.260], ["M9", 164.293, 11.260], ["M9", 164.293, 13.260], ["M9", 164.293, 15.260], ["M9", 164.293, 17.260], ["M9", 164.293, 19.260], ["M9", 164.293, 21.260], ["M9", 164.293, 23.260], ["M9", 164.293, 25.260], ["M9", 170.293, 9.260], ["M9", 170.293, 11.260], ["M9", 170.293, 13.260], ["M9", 170.293, 15.260], ["M9", 170.293, 17.260], ["M9", 170.293, 19.260], ["M9", 170.293, 21.260], ["M9", 170.293, 23.260], ["M9", 170.293, 25.260], ["M9", 158.293, 59.260], ["M9", 158.293, 61.260], ["M9", 158.293, 63.260], ["M9", 158.293, 65.260], ["M9", 158.293, 67.260], ["M9", 158.293, 69.260], ["M9", 158.293, 71.260], ["M9", 158.293, 73.260], ["M9", 158.293, 75.260], ["M9", 164.293, 59.260], ["M9", 164.293, 61.260], ["M9", 164.293, 63.260], ["M9", 164.293, 65.260], ["M9", 164.293, 67.260], ["M9", 164.293, 69.260], ["M9", 164.293, 71.260], ["M9", 164.293, 73.260], ["M9", 164.293, 75.260], ["M9", 170.293, 59.260], ["M9", 170.293, 61.260], ["M9", 170.293, 63.260], ["M9", 170.293, 65.260], ["M9", 170.293, 67.260], ["M9", 170.293, 69.260], ["M9", 170.293, 71.260], ["M9", 170.293, 73.260], ["M9", 170.293, 75.260], ["M9", 158.293, 109.260], ["M9", 158.293, 111.260], ["M9", 158.293, 113.260], ["M9", 158.293, 115.260], ["M9", 158.293, 117.260], ["M9", 158.293, 119.260], ["M9", 158.293, 121.260], ["M9", 158.293, 123.260], ["M9", 158.293, 125.260], ["M9", 164.293, 109.260], ["M9", 164.293, 111.260], ["M9", 164.293, 113.260], ["M9", 164.293, 115.260], ["M9", 164.293, 117.260], ["M9", 164.293, 119.260], ["M9", 164.293, 121.260], ["M9", 164.293, 123.260], ["M9", 164.293, 125.260], ["M9", 170.293, 109.260], ["M9", 170.293, 111.260], ["M9", 170.293, 113.260], ["M9", 170.293, 115.260], ["M9", 170.293, 117.260], ["M9", 170.293, 119.260], ["M9", 170.293, 121.260], ["M9", 170.293, 123.260], ["M9", 170.293, 125.260], ["M9", 158.293, 159.260], ["M9", 158.293, 161.260], ["M9", 158.293, 163.260], ["M9", 158.293, 165.260], ["M9", 158.293, 167.260], ["M9", 158.293, 169.260], ["M9", 158.293, 171.260], ["M9", 158.293, 173.260], ["M9", 158.293, 175.260], ["M9", 164.293, 159.260], ["M9", 164.293, 161.260], ["M9", 164.293, 163.260], ["M9", 164.293, 165.260], ["M9", 164.293, 167.260], ["M9", 164.293, 169.260], ["M9", 164.293, 171.260], ["M9", 164.293, 173.260], ["M9", 164.293, 175.260], ["M9", 170.293, 159.260], ["M9", 170.293, 161.260], ["M9", 170.293, 163.260], ["M9", 170.293, 165.260], ["M9", 170.293, 167.260], ["M9", 170.293, 169.260], ["M9", 170.293, 171.260], ["M9", 170.293, 173.260], ["M9", 170.293, 175.260], ["M9", 208.293, 9.260], ["M9", 208.293, 11.260], ["M9", 208.293, 13.260], ["M9", 208.293, 15.260], ["M9", 208.293, 17.260], ["M9", 208.293, 19.260], ["M9", 208.293, 21.260], ["M9", 208.293, 23.260], ["M9", 208.293, 25.260], ["M9", 214.293, 9.260], ["M9", 214.293, 11.260], ["M9", 214.293, 13.260], ["M9", 214.293, 15.260], ["M9", 214.293, 17.260], ["M9", 214.293, 19.260], ["M9", 214.293, 21.260], ["M9", 214.293, 23.260], ["M9", 214.293, 25.260], ["M9", 220.293, 9.260], ["M9", 220.293, 11.260], ["M9", 220.293, 13.260], ["M9", 220.293, 15.260], ["M9", 220.293, 17.260], ["M9", 220.293, 19.260], ["M9", 220.293, 21.260], ["M9", 220.293, 23.260], ["M9", 220.293, 25.260], ["M9", 208.293, 59.260], ["M9", 208.293, 61.260], ["M9", 208.293, 63.260], ["M9", 208.293, 65.260], ["M9", 208.293, 67.260], ["M9", 208.293, 69.260], ["M9", 208.293, 71.260], ["M9", 208.293, 73.260], ["M9", 208.293, 75.260], ["M9", 214.293, 59.260], ["M9", 214.293, 61.260], ["M9", 214.293, 63.260], ["M9", 214.293, 65.260], ["M9", 214.293, 67.260], ["M9", 214.293, 69.260], ["M9", 214.293, 71.260], ["M9", 214.293, 73.260], ["M9", 214.293, 75.260], ["M9", 220.293, 59.260], ["M9", 220.293, 61.260], ["M9", 220.293, 63.260], ["M9", 220.293, 65.260], ["M9", 220.293, 67.260], ["M9", 220.293, 69.260], ["M9", 220.293, 71.260], ["M9", 220.293, 73.260], ["M9", 220.293, 75.260], ["M9", 208.293, 109.260], ["M9", 208.293, 111.260], ["M9", 208.293, 113.260], ["M9", 208.293, 115.260], ["M9", 208.293, 117.260], ["M9", 208.293, 119.260], ["M9", 208.293, 121.260], ["M9", 208.293, 123.260], ["M9", 208.293, 125.260], ["M9", 214.293, 109.260], ["M9", 214.293, 111.260], ["M9", 214.293, 113.260], ["M9", 214.293, 115.260], ["M9", 214.293, 117.260], ["M9", 214.293, 119.260], ["M9", 214.293, 121.260], ["M9", 214.293, 123.260], ["M9", 214.293, 125.260], ["M9", 220.293, 109.260], ["M9", 220.293, 111.260], ["M9", 220.293, 113.260], ["M9", 220.293, 115.260], ["M9", 220.293, 117.260], ["M9", 220.293, 119.260], ["M9", 220.293, 121.260], ["M9", 220.293, 123.260], ["M9", 220.293, 125.260], ["M9", 208.293, 159.260], ["M9", 208.293, 161.260], ["M9", 208.293, 163.260], ["M9", 208.293, 165.260], ["M9", 208.293, 167.260], ["M9", 208.293, 169.260], ["M9", 208.293, 171.260], ["M9", 208.293, 173.260], ["M9", 208.293, 175.260], ["M9", 214.293, 159.260], ["M9", 214.293, 161.260], ["M9", 214.293, 163.260], ["M9", 214.293, 165.260], ["M9", 214.293, 167.260], ["M9", 214.293, 169.260], ["M9", 214.293, 171.260], ["M9", 214.293, 173.260], ["M9", 214.293, 175.260], ["M9", 220.293, 159.260], ["M9", 220.293, 161.260], ["M9", 220.293, 163.260], ["M9", 220.293, 165.260], ["M9", 220.293, 167.260], ["M9", 220.293, 169.260], ["M9", 220.293, 171.260], ["M9", 220.293, 173.260], ["M9", 220.293, 175.260], ["M9", 258.293, 9.260], ["M9", 258.293, 11.260], ["M9", 258.293, 13.260], ["M9", 258.293, 15.260], ["M9", 258.293, 17.260], ["M9", 258.293, 19.260], ["M9", 258.293, 21.260], ["M9", 258.293, 23.260], ["M9", 258.293, 25.260], ["M9", 264.293, 9.260], ["M9", 264.293, 11.260], ["M9", 264.293, 13.260], ["M9", 264.293, 15.260], ["M9", 264.293, 17.260], ["M9", 264.293, 19.260], ["M9", 264.293, 21.260], ["M9", 264.293, 23.260], ["M9", 264.293, 25.260], ["M9", 270.293, 9.260], ["M9", 270.293, 11.260], ["M9", 270.293, 13.260], ["M9", 270.293, 15.260], ["M9", 270.293, 17.260], ["M9", 270.293, 19.260], ["M9", 270.293, 21.260], ["M9", 270.293, 23.260], ["M9", 270.293, 25.260], ["M9", 258.293, 59.260], ["M9", 258.293, 61.260], ["M9", 258.293, 63.260], ["M9", 258.293, 65.260], ["M9", 258.293, 67.260], ["M9", 258.293, 69.260], ["M9", 258.293, 71.260], ["M9", 258.293, 73.260], ["M9", 258.293, 75.260], ["M9", 264.293, 59.260], ["M9", 264.293, 61.260], ["M9", 264.293, 63.260], ["M9", 264.293, 65.260], ["M9", 264.293, 67.260], ["M9", 264.293, 69.260], ["M9", 264.293, 71.260], ["M9", 264.293, 73.260], ["M9", 264.293, 75.260], ["M9", 270.293, 59.260], ["M9", 270.293, 61.260], ["M9", 270.293, 63.260], ["M9", 270.293, 65.260], ["M9", 270.293, 67.260], ["M9", 270.293, 69.260], ["M9", 270.293, 71.260], ["M9", 270.293, 73.260], ["M9", 270.293, 75.260], ["M9", 258.293, 109.260], ["M9", 258.293, 111.260], ["M9", 258.293, 113.260], ["M9", 258.293, 115.260], ["M9", 258.293, 117.260], ["M9", 258.293, 119.260], ["M9", 258.293, 121.260], ["M9", 258.293, 123.260], ["M9", 258.293, 125.260], ["M9", 264.293, 109.260], ["M9", 264.293, 111.260], ["M9", 264.293, 113.260], ["M9", 264.293, 115.260], ["M9", 264.293, 117.260], ["M9", 264.293, 119.260], ["M9", 264.293, 121.260], ["M9", 264.293, 123.260], ["M9", 264.293, 125.260], ["M9", 270.293, 109.260], ["M9", 270.293, 111.260], ["M9", 270.293, 113.260], ["M9", 270.293, 115.260], ["M9", 270.293, 117.260], ["M9", 270.293, 119.260], ["M9", 270.293, 121.260], ["M9", 270.293, 123.260], ["M9", 270.293, 125.260], ["M9", 258.293, 159.260], ["M9", 258.293, 161.260], ["M9", 258.293, 163.260], ["M9", 258.293, 165.260], ["M9", 258.293, 167.260], ["M9", 258.293, 169.260], ["M9", 258.293, 171.260], ["M9", 258.293, 173.260], ["M9", 258.293, 175.260], ["M9", 264.293, 159.260], ["M9", 264.293, 161.260], ["M9", 264.293, 163.260], ["M9", 264.293, 165.260], ["M9", 264.293, 167.260], ["M9", 264.293, 169.260], ["M9", 264.293, 171.260], ["M9", 264.293, 173.260], ["M9", 264.293, 175.260], ["M9", 270.293, 159.260], ["M9", 270.293, 161.260], ["M9", 270.293, 163.260], ["M9", 270.293, 165.260], ["M9", 270.293, 167.260], ["M9", 270.293, 169.260], ["M9", 270.293, 171.260], ["M9", 270.293, 173.260], ["M9", 270.293, 175.260]]
