# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 34.130, 34.935], ["M9", 34.130, 36.935], ["M9", 34.130, 38.935], ["M9", 34.130, 40.935], ["M9", 34.130, 42.935], ["M9", 34.130, 44.935], ["M9", 34.130, 46.935], ["M9", 34.130, 48.935], ["M9", 34.130, 50.935], ["M9", 40.130, 34.935], ["M9", 40.130, 36.935], ["M9", 40.130, 38.935], ["M9", 40.130, 40.935], ["M9", 40.130, 42.935], ["M9", 40.130, 44.935], ["M9", 40.130, 46.935], ["M9", 40.130, 48.935], ["M9", 40.130, 50.935], ["M9", 46.130, 34.935], ["M9", 46.130, 36.935], ["M9", 46.130, 38.935], ["M9", 46.130, 40.935], ["M9", 46.130, 42.935], ["M9", 46.130, 44.935], ["M9", 46.130, 46.935], ["M9", 46.130, 48.935], ["M9", 46.130, 50.935], ["M9", 34.130, 84.935], ["M9", 34.130, 86.935], ["M9", 34.130, 88.935], ["M9", 34.130, 90.935], ["M9", 34.130, 92.935], ["M9", 34.130, 94.935], ["M9", 34.130, 96.935], ["M9", 34.130, 98.935], ["M9", 34.130, 100.935], ["M9", 40.130, 84.935], ["M9", 40.130, 86.935], ["M9", 40.130, 88.935], ["M9", 40.130, 90.935], ["M9", 40.130, 92.935], ["M9", 40.130, 94.935], ["M9", 40.130, 96.935], ["M9", 40.130, 98.935], ["M9", 40.130, 100.935], ["M9", 46.130, 84.935], ["M9", 46.130, 86.935], ["M9", 46.130, 88.935], ["M9", 46.130, 90.935], ["M9", 46.130, 92.935], ["M9", 46.130, 94.935], ["M9", 46.130, 96.935], ["M9", 46.130, 98.935], ["M9", 46.130, 100.935], ["M9", 34.130, 134.935], ["M9", 34.130, 136.935], ["M9", 34.130, 138.935], ["M9", 34.130, 140.935], ["M9", 34.130, 142.935], ["M9", 34.130, 144.935], ["M9", 34.130, 146.935], ["M9", 34.130, 148.935], ["M9", 34.130, 150.935], ["M9", 40.130, 134.935], ["M9", 40.130, 136.935], ["M9", 40.130, 138.935], ["M9", 40.130, 140.935], ["M9", 40.130, 142.935], ["M9", 40.130, 144.935], ["M9", 40.130, 146.935], ["M9", 40.130, 148.935], ["M9", 40.130, 150.935], ["M9", 46.130, 134.935], ["M9", 46.130, 136.935], ["M9", 46.130, 138.935], ["M9", 46.130, 140.935], ["M9", 46.130, 142.935], ["M9", 46.130, 144.935], ["M9", 46.130, 146.935], ["M9", 46.130, 148.935], ["M9", 46.130, 150.935], ["M9", 34.130, 184.935], ["M9", 34.130, 186.935], ["M9", 34.130, 188.935], ["M9", 34.130, 190.935], ["M9", 34.130, 192.935], ["M9", 34.130, 194.935], ["M9", 34.130, 196.935], ["M9", 34.130, 198.935], ["M9", 34.130, 200.935], ["M9", 40.130, 184.935], ["M9", 40.130, 186.935], ["M9", 40.130, 188.935], ["M9", 40.130, 190.935], ["M9", 40.130, 192.935], ["M9", 40.130, 194.935], ["M9", 40.130, 196.935], ["M9", 40.130, 198.935], ["M9", 40.130, 200.935], ["M9", 46.130, 184.935], ["M9", 46.130, 186.935], ["M9", 46.130, 188.935], ["M9", 46.130, 190.935], ["M9", 46.130, 192.935], ["M9", 46.130, 194.935], ["M9", 46.130, 196.935], ["M9", 46.130, 198.935], ["M9", 46.130, 200.935], ["M9", 84.130, 34.935], ["M9", 84.130, 36.935], ["M9", 84.130, 38.935], ["M9", 84.130, 40.935], ["M9", 84.130, 42.935], ["M9", 84.130, 44.935], ["M9", 84.130, 46.935], ["M9", 84.130, 48.935], ["M9", 84.130, 50.935], ["M9", 90.130, 34.935], ["M9", 90.130, 36.935], ["M9", 90.130, 38.935], ["M9", 90.130, 40.935], ["M9", 90.130, 42.935], ["M9", 90.130, 44.935], ["M9", 90.130, 46.935], ["M9", 90.130, 48.935], ["M9", 90.130, 50.935], ["M9", 96.130, 34.935], ["M9", 96.130, 36.935], ["M9", 96.130, 38.935], ["M9", 96.130, 40.935], ["M9", 96.130, 42.935], ["M9", 96.130, 44.935], ["M9", 96.130, 46.935], ["M9", 96.130, 48.935], ["M9", 96.130, 50.935], ["M9", 84.130, 84.935], ["M9", 84.130, 86.935], ["M9", 84.130, 88.935], ["M9", 84.130, 90.935], ["M9", 84.130, 92.935], ["M9", 84.130, 94.935], ["M9", 84.130, 96.935], ["M9", 84.130, 98.935], ["M9", 84.130, 100.935], ["M9", 90.130, 84.935], ["M9", 90.130, 86.935], ["M9", 90.130, 88.935], ["M9", 90.130, 90.935], ["M9", 90.130, 92.935], ["M9", 90.130, 94.935], ["M9", 90.130, 96.935], ["M9", 90.130, 98.935], ["M9", 90.130, 100.935], ["M9", 96.130, 84.935], ["M9", 96.130, 86.935], ["M9", 96.130, 88.935], ["M9", 96.130, 90.935], ["M9", 96.130, 92.935], ["M9", 96.130, 94.935], ["M9", 96.130, 96.935], ["M9", 96.130, 98.935], ["M9", 96.130, 100.935], ["M9", 84.130, 134.935], ["M9", 84.130, 136.935], ["M9", 84.130, 138.935], ["M9", 84.130, 140.935], ["M9", 84.130, 142.935], ["M9", 84.130, 144.935], ["M9", 84.130, 146.935], ["M9", 84.130, 148.935], ["M9", 84.130, 150.935], ["M9", 90.130, 134.935], ["M9", 90.130, 136.935], ["M9", 90.130, 138.935], ["M9", 90.130, 140.935], ["M9", 90.130, 142.935], ["M9", 90.130, 144.935], ["M9", 90.130, 146.935], ["M9", 90.130, 148.935], ["M9", 90.130, 150.935], ["M9", 96.130, 134.935], ["M9", 96.130, 136.935], ["M9", 96.130, 138.935], ["M9", 96.130, 140.935], ["M9", 96.130, 142.935], ["M9", 96.130, 144.935], ["M9", 96.130, 146.935], ["M9", 96.130, 148.935], ["M9", 96.130, 150.935], ["M9", 84.130, 184.935], ["M9", 84.130, 186.935], ["M9", 84.130, 188.935], ["M9", 84.130, 190.935], ["M9", 84.130, 192.935], ["M9", 84.130, 194.935], ["M9", 84.130, 196.935], ["M9", 84.130, 198.935], ["M9", 84.130, 200.935], ["M9", 90.130, 184.935], ["M9", 90.130, 186.935], ["M9", 90.130, 188.935], ["M9", 90.130, 190.935], ["M9", 90.130, 192.935], ["M9", 90.130, 194.935], ["M9", 90.130, 196.935], ["M9", 90.130, 198.935], ["M9", 90.130, 200.935], ["M9", 96.130, 184.935], ["M9", 96.130, 186.935], ["M9", 96.130, 188.935], ["M9", 96.130, 190.935], ["M9", 96.130, 192.935], ["M9", 96.130, 194.935], ["M9", 96.130, 196.935], ["M9", 96.130, 198.935], ["M9", 96.130, 200.935], ["M9", 134.130, 34.935], ["M9", 134.130, 36.935], ["M9", 134.130, 38.935], ["M9", 134.130, 40.935], ["M9", 134.130, 42.935], ["M9", 134.130, 44.935], ["M9", 134.130, 46.935], ["M9", 134.130, 48.935], ["M9", 134.130, 50.935], ["M9", 140.130, 34.935], ["M9", 140.130, 36.935], ["M9", 140.130, 38.935], ["M9", 140.130, 40.935], ["M9", 140.130, 42.935], ["M9", 140.130, 44.935], ["M9", 140.130, 46.935], ["M9", 140.130, 48.935], ["M9", 140.130, 50.935], ["M9", 146.130, 34.935], ["M9", 146.130, 36.935], ["M9", 146.130, 38.935], ["M9", 146.130, 40.935], ["M9", 146.130, 42.935], ["M9", 146.130, 44.935], ["M9", 146.130, 46.935], ["M9", 146.130, 48.935], ["M9", 146.130, 50.935], ["M9", 134.130, 84.935], ["M9", 134.130, 86.935], ["M9", 134.130, 88.935], ["M9", 134.130, 90.935], ["M9", 134.130, 92.935], ["M9", 134.130, 94.935], ["M9", 134.130, 96.935], ["M9", 134.130, 98.935], ["M9", 134.130, 100.935], ["M9", 140.130, 84.935], ["M9", 140.130, 86.935], ["M9", 140.130, 88.935], ["M9", 140.130, 90.935], ["M9", 140.130, 92.935], ["M9", 140.130, 94.935], ["M9", 140.130, 96.935], ["M9", 140.130, 98.935], ["M9", 140.130, 100.935], ["M9", 146.130, 84.935], ["M9", 146.130, 86.935], ["M9", 146.130, 88.935], ["M9", 146.130, 90.935], ["M9", 146.130, 92.935], ["M9", 146.130, 94.935], ["M9", 146.130, 96.935], ["M9", 146.130, 98.935], ["M9", 146.130, 100.935], ["M9", 134.130, 134.935], ["M9", 134.130, 136.935], ["M9", 134.130, 138.935], ["M9", 134.130, 140.935], ["M9", 134.130, 142.935], ["M9", 134.130, 144.935], ["M9", 134.130, 146.935], ["M9", 134.130, 148.935], ["M9", 134.130, 150.935], ["M9", 140.130, 134.935], ["M9", 140.130, 136.935], ["M9", 140.130, 138.935], ["M9", 140.130, 140.935], ["M9", 140.130, 142.935], ["M9", 140.130, 144.935], ["M9", 140.130, 146.935], ["M9", 140.130, 148.935], ["M9", 140.130, 150.935], ["M9", 146.130, 134.935], ["M9", 146.130, 136.935], ["M9", 146.130, 138.935], ["M9", 146.130, 140.935], ["M9", 146.130, 142.935], ["M9", 146.130, 144.935], ["M9", 146.130, 146.935], ["M9", 146.130, 148.935], ["M9", 146.130, 150.935], ["M9", 134.130, 184.935], ["M9", 134.130, 186.935], ["M9", 134.130, 188.935], ["M9", 134.130, 190.935], ["M9", 134.130, 192.935], ["M9", 134.130, 194.935], ["M9", 134.130, 196.935], ["M9", 134.130, 198.935], ["M9", 134.130, 200.935], ["M9", 140.130, 184.935], ["M9", 140.130, 186.935], ["M9", 140.130, 188.935], ["M9", 140.130, 190.935], ["M9", 140.130, 192.935], ["M9", 140.130, 194.935], ["M9", 140.130, 196.935], ["M9", 140.130, 198.935], ["M9", 140.130, 200.935], ["M9", 146.130, 184.935], ["M9", 146.130, 186.935], ["M9", 146.130, 188.935], ["M9", 146.130, 190.935], ["M9", 146.130, 192.935], ["M9", 146.130, 194.935], ["M9", 146.130, 196.935], ["M9", 146.130, 198.935], ["M9", 146.130, 200.935], ["M9", 184.130, 34.935], ["M9", 184.130, 36.935], ["M9", 184.130, 38.935], ["M9", 184.130, 40.935], ["M9", 184.130, 42.935], ["M9", 184.130, 44.935], ["M9", 184.130, 46.935], ["M9", 184.130, 48.935], ["M9", 184.130, 50.935], ["M9", 190.130, 34.935], ["M9", 190.130, 36.935], ["M9", 190.130, 38.935], ["M9", 190.130, 40.935], ["M9", 190.130, 42.935], ["M9", 190.130, 44.935], ["M9", 190.130, 46.935], ["M9", 190.130, 48.935], ["M9", 190.130, 50.935], ["M9", 196.130, 34.935], ["M9", 196.130, 36.935], ["M9", 196.130, 38.935], ["M9", 196.130, 40.935], ["M9", 196.130, 42.935], ["M9", 196.130, 44.935], ["M9", 196.130, 46.935], ["M9", 196.130, 48.935], ["M9", 196.130, 50.935], ["M9", 184.130, 84.935], ["M9", 184.130, 86.935], ["M9", 184.130, 88.935], ["M9", 184.130, 90.935], ["M9", 184.130, 92.935], ["M9", 184.130, 94.935], ["M9", 184.130, 96.935], ["M9", 184.130, 98.935], ["M9", 184.130, 100.935], ["M9", 190.130, 84.935], ["M9", 190.130, 86.935], ["M9", 190.130, 88.935], ["M9", 190.130, 90.935], ["M9", 190.130, 92.935], ["M9", 190.130, 94.935], ["M9", 190.130, 96.935], ["M9", 190.130, 98.935], ["M9", 190.130, 100.935], ["M9", 196.130, 84.935], ["M9", 196.130, 86.935], ["M9", 196.130, 88.935], ["M9", 196.130, 90.935], ["M9", 196.130, 92.935], ["M9", 196.130, 94.935], ["M9", 196.130, 96.935], ["M9", 196.130, 98.935], ["M9", 196.130, 100.935], ["M9", 184.130, 134.935], ["M9", 184.130, 136.935], ["M9", 184.130, 138.935], ["M9", 184.130, 140.935], ["M9", 184.130, 142.935], ["M9", 184.130, 144.935], ["M9", 184.130, 146.935], ["M9", 184.130, 148.935], ["M9", 184.130, 150.935], ["M9", 190.130, 134.935], ["M9", 190.130, 136.935], ["M9", 190.130, 138.935], ["M9", 190.130, 140.935], ["M9", 190.130, 142.935], ["M9", 190.130, 144.935], ["M9", 190.130, 146.935], ["M9", 190.130, 148.935], ["M9", 190.130, 150.935], ["M9", 196.130, 134.935], ["M9", 196.130, 136.935], ["M9", 196.130, 138.935], ["M9", 196.130, 140.935], ["M9", 196.130, 142.935], ["M9", 196.130, 144.935], ["M9", 196.130, 146.935], ["M9", 196.130, 148.935], ["M9", 196.130, 150.935], ["M9", 184.130, 184.935], ["M9", 184.130, 186.935], ["M9", 184.130, 188.935], ["M9", 184.130, 190.935], ["M9", 184.130, 192.935], ["M9", 184.130, 194.935], ["M9", 184.130, 196.935], ["M9", 184.130, 198.935], ["M9", 184.130, 200.935], ["M9", 190.130, 184.935], ["M9", 190.130, 186.935], ["M9", 190.130, 188.935], ["M9", 190.130, 190.935], ["M9", 190.130, 192.935], ["M9", 190.130, 194.935], ["M9", 190.130, 196.935], ["M9", 190.130, 198.935], ["M9", 190.130, 200.935], ["M9", 196.130, 184.935], ["M9", 196.130, 186.935], ["M9", 196.130, 188.935], ["M9", 196.130, 190.935], ["M9", 196.130, 192.935], ["M9", 196.130, 194.935], ["M9", 196.130, 196.935], ["M9", 196.130, 198.935], ["M9", 196.130, 200.935], ["M9", 234.130, 34.935], ["M9", 234.130, 36.935], ["M9", 234.130, 38.935], ["M9", 234.130, 40.935], ["M9", 234.130, 42.935], ["M9", 234.130, 44.935], ["M9", 234.130, 46.935], ["M9", 234.130, 48.935], ["M9", 234.130, 50.935], ["M9", 240.130, 34.935], ["M9", 240.130, 36.935], ["M9", 240.130, 38.935], ["M9", 240.130, 40.935], ["M9", 240.130, 42.935], ["M9", 240.130, 44.935], ["M9", 240.130, 46.935], ["M9", 240.130, 48.935], ["M9", 240.130, 50.935], ["M9", 246.130, 34.935], ["M9", 246.130, 36.935], ["M9", 246.130, 38.935], ["M9", 246.130, 40.935], ["M9", 246.130, 42.935], ["M9", 246.130, 44.935], ["M9", 246.130, 46.935], ["M9", 246.130, 48.935], ["M9", 246.130, 50.935], ["M9", 234.130, 84.935], ["M9", 234.130, 86.935], ["M9", 234.130, 88.935], ["M9", 234.130, 90.935], ["M9", 234.130, 92.935], ["M9", 234.130, 94.935], ["M9", 234.130, 96.935], ["M9", 234.130, 98.935], ["M9", 234.130, 100.935], ["M9", 240.130, 84.935], ["M9", 240.130, 86.935], ["M9", 240.130, 88.935], ["M9", 240.130, 90.935], ["M9", 240.130, 92.935], ["M9", 240.130, 94.935], ["M9", 240.130, 96.935], ["M9", 240.130, 98.935], ["M9", 240.130, 100.935], ["M9", 246.130, 84.935], ["M9", 246.130, 86.935], ["M9", 246.130, 88.935], ["M9", 246.130, 90.935], ["M9", 246.130, 92.935], ["M9", 246.130, 94.935], ["M9", 246.130, 96.935], ["M9", 246.130, 98.935], ["M9", 246.130, 100.935], ["M9", 234.130, 134.935], ["M9", 234.130, 136.935], ["M9", 234.130, 138.935], ["M9", 234.130, 140.935], ["M9", 234.130, 142.935], ["M9", 234.130, 144.935], ["M9", 234.130, 146.935], ["M9", 234.130, 148.935], ["M9", 234.130, 150.935], ["M9", 240.130, 134.935], ["M9", 240.130, 136.935], ["M9", 240.130, 138.935], ["M9", 240.130, 140.935], ["M9", 240.130, 142.935], ["M9", 240.130, 144.935], ["M9", 240.130, 146.935], ["M9", 240.130, 148.935], ["M9", 240.130, 150.935], ["M9", 246.130, 134.935], ["M9", 246.130, 136.935], ["M9", 246.130, 138.935], ["M9", 246.130, 140.935], ["M9", 246.130, 142.935], ["M9", 246.130, 144.935], ["M9", 246.130, 146.935], ["M9", 246.130, 148.935], ["M9", 246.130, 150.935], ["M9", 234.130, 184.935], ["M9", 234.130, 186.935], ["M9", 234.130, 188.935], ["M9", 234.130, 190.935], ["M9", 234.130, 192.935], ["M9", 234.130, 194.935], ["M9", 234.130, 196.935], ["M9", 234.130, 198.935], ["M9", 234.130, 200.935], ["M9", 240.130, 184.935], ["M9", 240.130, 186.935], ["M9", 240.130, 188.935], ["M9", 240.130, 190.935], ["M9", 240.130, 192.935], ["M9", 240.130, 194.935], ["M9", 240.130, 196.935], ["M9", 240.130, 198.935], ["M9", 240.130, 200.935], ["M9", 246.130, 184.935], ["M9", 246.130, 186.935], ["M9", 246.130, 188.935], ["M9", 246.130, 190.935], ["M9", 246.130, 192.935], ["M9", 246.130, 194.935], ["M9", 246.130, 196.935], ["M9", 246.130, 198.935], ["M9", 246.130, 200.935]]
sources.VSS = [["M9", 9.130, 9.935], ["M9", 9.130, 11.935], ["M9", 9.130, 13.935], ["M9", 9.130, 15.935], ["M9", 9.130, 17.935], ["M9", 9.130, 19.935], ["M9", 9.130, 21.935], ["M9", 9.130, 23.935], ["M9", 9.130, 25.935], ["M9", 15.130, 9.935], ["M9", 15.130, 11.935], ["M9", 15.130, 13.935], ["M9", 15.130, 15.935], ["M9", 15.130, 17.935], ["M9", 15.130, 19.935], ["M9", 15.130, 21.935], ["M9", 15.130, 23.935], ["M9", 15.130, 25.935], ["M9", 21.130, 9.935], ["M9", 21.130, 11.935], ["M9", 21.130, 13.935], ["M9", 21.130, 15.935], ["M9", 21.130, 17.935], ["M9", 21.130, 19.935], ["M9", 21.130, 21.935], ["M9", 21.130, 23.935], ["M9", 21.130, 25.935], ["M9", 9.130, 59.935], ["M9", 9.130, 61.935], ["M9", 9.130, 63.935], ["M9", 9.130, 65.935], ["M9", 9.130, 67.935], ["M9", 9.130, 69.935], ["M9", 9.130, 71.935], ["M9", 9.130, 73.935], ["M9", 9.130, 75.935], ["M9", 15.130, 59.935], ["M9", 15.130, 61.935], ["M9", 15.130, 63.935], ["M9", 15.130, 65.935], ["M9", 15.130, 67.935], ["M9", 15.130, 69.935], ["M9", 15.130, 71.935], ["M9", 15.130, 73.935], ["M9", 15.130, 75.935], ["M9", 21.130, 59.935], ["M9", 21.130, 61.935], ["M9", 21.130, 63.935], ["M9", 21.130, 65.935], ["M9", 21.130, 67.935], ["M9", 21.130, 69.935], ["M9", 21.130, 71.935], ["M9", 21.130, 73.935], ["M9", 21.130, 75.935], ["M9", 9.130, 109.935], ["M9", 9.130, 111.935], ["M9", 9.130, 113.935], ["M9", 9.130, 115.935], ["M9", 9.130, 117.935], ["M9", 9.130, 119.935], ["M9", 9.130, 121.935], ["M9", 9.130, 123.935], ["M9", 9.130, 125.935], ["M9", 15.130, 109.935], ["M9", 15.130, 111.935], ["M9", 15.130, 113.935], ["M9", 15.130, 115.935], ["M9", 15.130, 117.935], ["M9", 15.130, 119.935], ["M9", 15.130, 121.935], ["M9", 15.130, 123.935], ["M9", 15.130, 125.935], ["M9", 21.130, 109.935], ["M9", 21.130, 111.935], ["M9", 21.130, 113.935], ["M9", 21.130, 115.935], ["M9", 21.130, 117.935], ["M9", 21.130, 119.935], ["M9", 21.130, 121.935], ["M9", 21.130, 123.935], ["M9", 21.130, 125.935], ["M9", 9.130, 159.935], ["M9", 9.130, 161.935], ["M9", 9.130, 163.935], ["M9", 9.130, 165.935], ["M9", 9.130, 167.935], ["M9", 9.130, 169.935], ["M9", 9.130, 171.935], ["M9", 9.130, 173.935], ["M9", 9.130, 175.935], ["M9", 15.130, 159.935], ["M9", 15.130, 161.935], ["M9", 15.130, 163.935], ["M9", 15.130, 165.935], ["M9", 15.130, 167.935], ["M9", 15.130, 169.935], ["M9", 15.130, 171.935], ["M9", 15.130, 173.935], ["M9", 15.130, 175.935], ["M9", 21.130, 159.935], ["M9", 21.130, 161.935], ["M9", 21.130, 163.935], ["M9", 21.130, 165.935], ["M9", 21.130, 167.935], ["M9", 21.130, 169.935], ["M9", 21.130, 171.935], ["M9", 21.130, 173.935], ["M9", 21.130, 175.935], ["M9", 59.130, 9.935], ["M9", 59.130, 11.935], ["M9", 59.130, 13.935], ["M9", 59.130, 15.935], ["M9", 59.130, 17.935], ["M9", 59.130, 19.935], ["M9", 59.130, 21.935], ["M9", 59.130, 23.935], ["M9", 59.130, 25.935], ["M9", 65.130, 9.935], ["M9", 65.130, 11.935], ["M9", 65.130, 13.935], ["M9", 65.130, 15.935], ["M9", 65.130, 17.935], ["M9", 65.130, 19.935], ["M9", 65.130, 21.935], ["M9", 65.130, 23.935], ["M9", 65.130, 25.935], ["M9", 71.130, 9.935], ["M9", 71.130, 11.935], ["M9", 71.130, 13.935], ["M9", 71.130, 15.935], ["M9", 71.130, 17.935], ["M9", 71.130, 19.935], ["M9", 71.130, 21.935], ["M9", 71.130, 23.935], ["M9", 71.130, 25.935], ["M9", 59.130, 59.935], ["M9", 59.130, 61.935], ["M9", 59.130, 63.935], ["M9", 59.130, 65.935], ["M9", 59.130, 67.935], ["M9", 59.130, 69.935], ["M9", 59.130, 71.935], ["M9", 59.130, 73.935], ["M9", 59.130, 75.935], ["M9", 65.130, 59.935], ["M9", 65.130, 61.935], ["M9", 65.130, 63.935], ["M9", 65.130, 65.935], ["M9", 65.130, 67.935], ["M9", 65.130, 69.935], ["M9", 65.130, 71.935], ["M9", 65.130, 73.935], ["M9", 65.130, 75.935], ["M9", 71.130, 59.935], ["M9", 71.130, 61.935], ["M9", 71.130, 63.935], ["M9", 71.130, 65.935], ["M9", 71.130, 67.935], ["M9", 71.130, 69.935], ["M9", 71.130, 71.935], ["M9", 71.130, 73.935], ["M9", 71.130, 75.935], ["M9", 59.130, 109.935], ["M9", 59.130, 111.935], ["M9", 59.130, 113.935], ["M9", 59.130, 115.935], ["M9", 59.130, 117.935], ["M9", 59.130, 119.935], ["M9", 59.130, 121.935], ["M9", 59.130, 123.935], ["M9", 59.130, 125.935], ["M9", 65.130, 109.935], ["M9", 65.130, 111.935], ["M9", 65.130, 113.935], ["M9", 65.130, 115.935], ["M9", 65.130, 117.935], ["M9", 65.130, 119.935], ["M9", 65.130, 121.935], ["M9", 65.130, 123.935], ["M9", 65.130, 125.935], ["M9", 71.130, 109.935], ["M9", 71.130, 111.935], ["M9", 71.130, 113.935], ["M9", 71.130, 115.935], ["M9", 71.130, 117.935], ["M9", 71.130, 119.935], ["M9", 71.130, 121.935], ["M9", 71.130, 123.935], ["M9", 71.130, 125.935], ["M9", 59.130, 159.935], ["M9", 59.130, 161.935], ["M9", 59.130, 163.935], ["M9", 59.130, 165.935], ["M9", 59.130, 167.935], ["M9", 59.130, 169.935], ["M9", 59.130, 171.935], ["M9", 59.130, 173.935], ["M9", 59.130, 175.935], ["M9", 65.130, 159.935], ["M9", 65.130, 161.935], ["M9", 65.130, 163.935], ["M9", 65.130, 165.935], ["M9", 65.130, 167.935], ["M9", 65.130, 169.935], ["M9", 65.130, 171.935], ["M9", 65.130, 173.935], ["M9", 65.130, 175.935], ["M9", 71.130, 159.935], ["M9", 71.130, 161.935], ["M9", 71.130, 163.935], ["M9", 71.130, 165.935], ["M9", 71.130, 167.935], ["M9", 71.130, 169.935], ["M9", 71.130, 171.935], ["M9", 71.130, 173.935], ["M9", 71.130, 175.935], ["M9", 109.130, 9.935], ["M9", 109.130, 11.935], ["M9", 109.130, 13.935], ["M9", 109.130, 15.935], ["M9", 109.130, 17.935], ["M9", 109.130, 19.935], ["M9", 109.130, 21.935], ["M9", 109.130, 23.935], ["M9", 109.130, 25.935], ["M9", 115.130, 9.935], ["M9", 115.130, 11.935], ["M9", 115.130, 13.935], ["M9", 115.130, 15.935], ["M9", 115.130, 17.935], ["M9", 115.130, 19.935], ["M9", 115.130, 21.935], ["M9", 115.130, 23.935], ["M9", 115.130, 25.935], ["M9", 121.130, 9.935], ["M9", 121.130, 11.935], ["M9", 121.130, 13.935], ["M9", 121.130, 15.935], ["M9", 121.130, 17.935], ["M9", 121.130, 19.935], ["M9", 121.130, 21.935], ["M9", 121.130, 23.935], ["M9", 121.130, 25.935], ["M9", 109.130, 59.935], ["M9", 109.130, 61.935], ["M9", 109.130, 63.935], ["M9", 109.130, 65.935], ["M9", 109.130, 67.935], ["M9", 109.130, 69.935], ["M9", 109.130, 71.935], ["M9", 109.130, 73.935], ["M9", 109.130, 75.935], ["M9", 115.130, 59.935], ["M9", 115.130, 61.935], ["M9", 115.130, 63.935], ["M9", 115.130, 65.935], ["M9", 115.130, 67.935], ["M9", 115.130, 69.935], ["M9", 115.130, 71.935], ["M9", 115.130, 73.935], ["M9", 115.130, 75.935], ["M9", 121.130, 59.935], ["M9", 121.130, 61.935], ["M9", 121.130, 63.935], ["M9", 121.130, 65.935], ["M9", 121.130, 67.935], ["M9", 121.130, 69.935], ["M9", 121.130, 71.935], ["M9", 121.130, 73.935], ["M9", 121.130, 75.935], ["M9", 109.130, 109.935], ["M9", 109.130, 111.935], ["M9", 109.130, 113.935], ["M9", 109.130, 115.935], ["M9", 109.130, 117.935], ["M9", 109.130, 119.935], ["M9", 109.130, 121.935], ["M9", 109.130, 123.935], ["M9", 109.130, 125.935], ["M9", 115.130, 109.935], ["M9", 115.130, 111.935], ["M9", 115.130, 113.935], ["M9", 115.130, 115.935], ["M9", 115.130, 117.935], ["M9", 115.130, 119.935], ["M9", 115.130, 121.935], ["M9", 115.130, 123.935], ["M9", 115.130, 125.935], ["M9", 121.130, 109.935], ["M9", 121.130, 111.935], ["M9", 121.130, 113.935], ["M9", 121.130, 115.935], ["M9", 121.130, 117.935], ["M9", 121.130, 119.935], ["M9", 121.130, 121.935], ["M9", 121.130, 123.935], ["M9", 121.130, 125.935], ["M9", 109.130, 159.935], ["M9", 109.130, 161.935], ["M9", 109.130, 163.935], ["M9", 109.130, 165.935], ["M9", 109.130, 167.935], ["M9", 109.130, 169.935], ["M9", 109.130, 171.935], ["M9", 109.130, 173.935], ["M9", 109.130, 175.935], ["M9", 115.130, 159.935], ["M9", 115.130, 161.935], ["M9", 115.130, 163.935], ["M9", 115.130, 165.935], ["M9", 115.130, 167.935], ["M9", 115.130, 169.935], ["M9", 115.130, 171.935], ["M9", 115.130, 173.935], ["M9", 115.130, 175.935], ["M9", 121.130, 159.935], ["M9", 121.130, 161.935], ["M9", 121.130, 163.935], ["M9", 121.130, 165.935], ["M9", 121.130, 167.935], ["M9", 121.130, 169.935], ["M9", 121.130, 171.935], ["M9", 121.130, 173.935], ["M9", 121.130, 175.935], ["M9", 159.130, 9.935], ["M9", 159.130, 11.935], ["M9", 159.130, 13.935], ["M9", 159.130, 15.935], ["M9", 159.130, 17.935], ["M9", 159.130, 19.935], ["M9", 159.130, 21.935], ["M9", 159.130, 23.935], ["M9", 159.130, 25.935], ["M9", 165.130, 9.935], ["M9", 165.130, 11.935], ["M9", 165.130, 13.935], ["M9", 165.130, 15.935], ["M9", 165.130, 17.935], ["M9", 165.130, 19.935], ["M9", 165.130, 21.935], ["M9", 165.130, 23.935], ["M9", 165.130, 25.935], ["M9", 171.130, 9.935], ["M9", 171.130, 11.935], ["M9", 171.130, 13.935], ["M9", 171.130, 15.935], ["M9", 171.130, 17.935], ["M9", 171.130, 19.935], ["M9", 171.130, 21.935], ["M9", 171.130, 23.935], ["M9", 171.130, 25.935], ["M9", 159.130, 59.935], ["M9", 159.130, 61.935], ["M9", 159.130, 63.935], ["M9", 159.130, 65.935], ["M9", 159.130, 67.935], ["M9", 159.130, 69.935], ["M9", 159.130, 71.935], ["M9", 159.130, 73.935], ["M9", 159.130, 75.935], ["M9", 165.130, 59.935], ["M9", 165.130, 61.935], ["M9", 165.130, 63.935], ["M9", 165.130, 65.935], ["M9", 165.130, 67.935], ["M9", 165.130, 69.935], ["M9", 165.130, 71.935], ["M9", 165.130, 73.935], ["M9", 165.130, 75.935], ["M9", 171.130, 59.935], ["M9", 171.130, 61.935], ["M9", 171.130, 63.935], ["M9", 171.130, 65.935], ["M9", 171.130, 67.935], ["M9", 171.130, 69.935], ["M9", 171.130, 71.935], ["M9", 171.130, 73.935], ["M9", 171.130, 75.935], ["M9", 159.130, 109.935], ["M9", 159.130, 111.935], ["M9", 159.130, 113.935], ["M9", 159.130, 115.935], ["M9", 159.130, 117.935], ["M9", 159.130, 119.935], ["M9", 159.130, 121.935], ["M9", 159.130, 123.935], ["M9", 159.130, 125.935], ["M9", 165.130, 109.935], ["M9", 165.130, 111.935], ["M9", 165.130, 113.935], ["M9", 165.130, 115.935], ["M9", 165.130, 117.935], ["M9", 165.130, 119.935], ["M9", 165.130, 121.935], ["M9", 165.130, 123.935], ["M9", 165.130, 125.935], ["M9", 171.130, 109.935], ["M9", 171.130, 111.935], ["M9", 171.130, 113.935], ["M9", 171.130, 115.935], ["M9", 171.130, 117.935], ["M9", 171.130, 119.935], ["M9", 171.130, 121.935], ["M9", 171.130, 123.935], ["M9", 171.130, 125.935], ["M9", 159.130, 159.935], ["M9", 159.130, 161.935], ["M9", 159.130, 163.935], ["M9", 159.130, 165.935], ["M9", 159.130, 167.935], ["M9", 159.130, 169.935], ["M9", 159.130, 171.935], ["M9", 159.130, 173.935], ["M9", 159.130, 175.935], ["M9", 165.130, 159.935], ["M9", 165.130, 161.935], ["M9", 165.130, 163.935], ["M9", 165.130, 165.935], ["M9", 165.130, 167.935], ["M9", 165.130, 169.935], ["M9", 165.130, 171.935], ["M9", 165.130, 173.935], ["M9", 165.130, 175.935], ["M9", 171.130, 159.935], ["M9", 171.130, 161.935], ["M9", 171.130, 163.935], ["M9", 171.130, 165.935], ["M9", 171.130, 167.935], ["M9", 171.130, 169.935], ["M9", 171.130, 171.935], ["M9", 171.130, 173.935], ["M9", 171.130, 175.935], ["M9", 209.130, 9.935], ["M9", 209.130, 11.935], ["M9", 209.130, 13.935], ["M9", 209.130, 15.935], ["M9", 209.130, 17.935], ["M9", 209.130, 19.935], ["M9", 209.130, 21.935], ["M9", 209.130, 23.935], ["M9", 209.130, 25.935], ["M9", 215.130, 9.935], ["M9", 215.130, 11.935], ["M9", 215.130, 13.935], ["M9", 215.130, 15.935], ["M9", 215.130, 17.935], ["M9", 215.130, 19.935], ["M9", 215.130, 21.935], ["M9", 215.130, 23.935], ["M9", 215.130, 25.935], ["M9", 221.130, 9.935], ["M9", 221.130, 11.935], ["M9", 221.130, 13.935], ["M9", 221.130, 15.935], ["M9", 221.130, 17.935], ["M9", 221.130, 19.935], ["M9", 221.130, 21.935], ["M9", 221.130, 23.935], ["M9", 221.130, 25.935], ["M9", 209.130, 59.935], ["M9", 209.130, 61.935], ["M9", 209.130, 63.935], ["M9", 209.130, 65.935], ["M9", 209.130, 67.935], ["M9", 209.130, 69.935], ["M9", 209.130, 71.935], ["M9", 209.130, 73.935], ["M9", 209.130, 75.935], ["M9", 215.130, 59.935], ["M9", 215.130, 61.935], ["M9", 215.130, 63.935], ["M9", 215.130, 65.935], ["M9", 215.130, 67.935], ["M9", 215.130, 69.935], ["M9", 215.130, 71.935], ["M9", 215.130, 73.935], ["M9", 215.130, 75.935], ["M9", 221.130, 59.935], ["M9", 221.130, 61.935], ["M9", 221.130, 63.935], ["M9", 221.130, 65.935], ["M9", 221.130, 67.935], ["M9", 221.130, 69.935], ["M9", 221.130, 71.935], ["M9", 221.130, 73.935], ["M9", 221.130, 75.935], ["M9", 209.130, 109.935], ["M9", 209.130, 111.935], ["M9", 209.130, 113.935], ["M9", 209.130, 115.935], ["M9", 209.130, 117.935], ["M9", 209.130, 119.935], ["M9", 209.130, 121.935], ["M9", 209.130, 123.935], ["M9", 209.130, 125.935], ["M9", 215.130, 109.935], ["M9", 215.130, 111.935], ["M9", 215.130, 113.935], ["M9", 215.130, 115.935], ["M9", 215.130, 117.935], ["M9", 215.130, 119.935], ["M9", 215.130, 121.935], ["M9", 215.130, 123.935], ["M9", 215.130, 125.935], ["M9", 221.130, 109.935], ["M9", 221.130, 111.935], ["M9", 221.130, 113.935], ["M9", 221.130, 115.935], ["M9", 221.130, 117.935], ["M9", 221.130, 119.935], ["M9", 221.130, 121.935], ["M9", 221.130, 123.935], ["M9", 221.130, 125.935], ["M9", 209.130, 159.935], ["M9", 209.130, 161.935], ["M9", 209.130, 163.935], ["M9", 209.130, 165.935], ["M9", 209.130, 167.935], ["M9", 209.130, 169.935], ["M9", 209.130, 171.935], ["M9", 209.130, 173.935], ["M9", 209.130, 175.935], ["M9", 215.130, 159.935], ["M9", 215.130, 161.935], ["M9", 215.130, 163.935], ["M9", 215.130, 165.935], ["M9", 215.130, 167.935], ["M9", 215.130, 169.935], ["M9", 215.130, 171.935], ["M9", 215.130, 173.935], ["M9", 215.130, 175.935], ["M9", 221.130, 159.935], ["M9", 221.130, 161.935], ["M9", 221.130, 163.935], ["M9", 221.130, 165.935], ["M9", 221.130, 167.935], ["M9", 221.130, 169.935], ["M9", 221.130, 171.935], ["M9", 221.130, 173.935], ["M9", 221.130, 175.935], ["M9", 259.130, 9.935], ["M9", 259.130, 11.935], ["M9", 259.130, 13.935], ["M9", 259.130, 15.935], ["M9", 259.130, 17.935], ["M9", 259.130, 19.935], ["M9", 259.130, 21.935], ["M9", 259.130, 23.935], ["M9", 259.130, 25.935], ["M9", 265.130, 9.935], ["M9", 265.130, 11.935], ["M9", 265.130, 13.935], ["M9", 265.130, 15.935], ["M9", 265.130, 17.935], ["M9", 265.130, 19.935], ["M9", 265.130, 21.935], ["M9", 265.130, 23.935], ["M9", 265.130, 25.935], ["M9", 271.130, 9.935], ["M9", 271.130, 11.935], ["M9", 271.130, 13.935], ["M9", 271.130, 15.935], ["M9", 271.130, 17.935], ["M9", 271.130, 19.935], ["M9", 271.130, 21.935], ["M9", 271.130, 23.935], ["M9", 271.130, 25.935], ["M9", 259.130, 59.935], ["M9", 259.130, 61.935], ["M9", 259.130, 63.935], ["M9", 259.130, 65.935], ["M9", 259.130, 67.935], ["M9", 259.130, 69.935], ["M9", 259.130, 71.935], ["M9", 259.130, 73.935], ["M9", 259.130, 75.935], ["M9", 265.130, 59.935], ["M9", 265.130, 61.935], ["M9", 265.130, 63.935], ["M9", 265.130, 65.935], ["M9", 265.130, 67.935], ["M9", 265.130, 69.935], ["M9", 265.130, 71.935], ["M9", 265.130, 73.935], ["M9", 265.130, 75.935], ["M9", 271.130, 59.935], ["M9", 271.130, 61.935], ["M9", 271.130, 63.935], ["M9", 271.130, 65.935], ["M9", 271.130, 67.935], ["M9", 271.130, 69.935], ["M9", 271.130, 71.935], ["M9", 271.130, 73.935], ["M9", 271.130, 75.935], ["M9", 259.130, 109.935], ["M9", 259.130, 111.935], ["M9", 259.130, 113.935], ["M9", 259.130, 115.935], ["M9", 259.130, 117.935], ["M9", 259.130, 119.935], ["M9", 259.130, 121.935], ["M9", 259.130, 123.935], ["M9", 259.130, 125.935], ["M9", 265.130, 109.935], ["M9", 265.130, 111.935], ["M9", 265.130, 113.935], ["M9", 265.130, 115.935], ["M9", 265.130, 117.935], ["M9", 265.130, 119.935], ["M9", 265.130, 121.935], ["M9", 265.130, 123.935], ["M9", 265.130, 125.935], ["M9", 271.130, 109.935], ["M9", 271.130, 111.935], ["M9", 271.130, 113.935], ["M9", 271.130, 115.935], ["M9", 271.130, 117.935], ["M9", 271.130, 119.935], ["M9", 271.130, 121.935], ["M9", 271.130, 123.935], ["M9", 271.130, 125.935], ["M9", 259.130, 159.935], ["M9", 259.130, 161.935], ["M9", 259.130, 163.935], ["M9", 259.130, 165.935], ["M9", 259.130, 167.935], ["M9", 259.130, 169.935], ["M9", 259.130, 171.935], ["M9", 259.130, 173.935], ["M9", 259.130, 175.935], ["M9", 265.130, 159.935], ["M9", 265.130, 161.935], ["M9", 265.130, 163.935], ["M9", 265.130, 165.935], ["M9", 265.130, 167.935], ["M9", 265.130, 169.935], ["M9", 265.130, 171.935], ["M9", 265.130, 173.935], ["M9", 265.130, 175.935], ["M9", 271.130, 159.935], ["M9", 271.130, 161.935], ["M9", 271.130, 163.935], ["M9", 271.130, 165.935], ["M9", 271.130, 167.935], ["M9", 271.130, 169.935], ["M9", 271.130, 171.935], ["M9", 271.130, 173.935], ["M9", 271.130, 175.935]]
