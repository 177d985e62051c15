# Bump pads of the power grid, written by flow/bumps.py from the layout's M9 straps
[power]
sources.VDD = [["M9", 34.213, 28.700], ["M9", 34.213, 30.700], ["M9", 34.213, 32.700], ["M9", 34.213, 34.700], ["M9", 34.213, 36.700], ["M9", 34.213, 38.700], ["M9", 34.213, 40.700], ["M9", 34.213, 42.700], ["M9", 34.213, 44.700], ["M9", 40.213, 28.700], ["M9", 40.213, 30.700], ["M9", 40.213, 32.700], ["M9", 40.213, 34.700], ["M9", 40.213, 36.700], ["M9", 40.213, 38.700], ["M9", 40.213, 40.700], ["M9", 40.213, 42.700], ["M9", 40.213, 44.700], ["M9", 46.213, 28.700], ["M9", 46.213, 30.700], ["M9", 46.213, 32.700], ["M9", 46.213, 34.700], ["M9", 46.213, 36.700], ["M9", 46.213, 38.700], ["M9", 46.213, 40.700], ["M9", 46.213, 42.700], ["M9", 46.213, 44.700], ["M9", 34.213, 78.700], ["M9", 34.213, 80.700], ["M9", 34.213, 82.700], ["M9", 34.213, 84.700], ["M9", 34.213, 86.700], ["M9", 34.213, 88.700], ["M9", 34.213, 90.700], ["M9", 34.213, 92.700], ["M9", 34.213, 94.700], ["M9", 40.213, 78.700], ["M9", 40.213, 80.700], ["M9", 40.213, 82.700], ["M9", 40.213, 84.700], ["M9", 40.213, 86.700], ["M9", 40.213, 88.700], ["M9", 40.213, 90.700], ["M9", 40.213, 92.700], ["M9", 40.213, 94.700], ["M9", 46.213, 78.700], ["M9", 46.213, 80.700], ["M9", 46.213, 82.700], ["M9", 46.213, 84.700], ["M9", 46.213, 86.700], ["M9", 46.213, 88.700], ["M9", 46.213, 90.700], ["M9", 46.213, 92.700], ["M9", 46.213, 94.700], ["M9", 34.213, 128.700], ["M9", 34.213, 130.700], ["M9", 34.213, 132.700], ["M9", 34.213, 134.700], ["M9", 34.213, 136.700], ["M9", 34.213, 138.700], ["M9", 34.213, 140.700], ["M9", 34.213, 142.700], ["M9", 34.213, 144.700], ["M9", 40.213, 128.700], ["M9", 40.213, 130.700], ["M9", 40.213, 132.700], ["M9", 40.213, 134.700], ["M9", 40.213, 136.700], ["M9", 40.213, 138.700], ["M9", 40.213, 140.700], ["M9", 40.213, 142.700], ["M9", 40.213, 144.700], ["M9", 46.213, 128.700], ["M9", 46.213, 130.700], ["M9", 46.213, 132.700], ["M9", 46.213, 134.700], ["M9", 46.213, 136.700], ["M9", 46.213, 138.700], ["M9", 46.213, 140.700], ["M9", 46.213, 142.700], ["M9", 46.213, 144.700], ["M9", 34.213, 178.700], ["M9", 34.213, 180.700], ["M9", 34.213, 182.700], ["M9", 34.213, 184.700], ["M9", 34.213, 186.700], ["M9", 34.213, 188.700], ["M9", 34.213, 190.700], ["M9", 34.213, 192.700], ["M9", 34.213, 194.700], ["M9", 40.213, 178.700], ["M9", 40.213, 180.700], ["M9", 40.213, 182.700], ["M9", 40.213, 184.700], ["M9", 40.213, 186.700], ["M9", 40.213, 188.700], ["M9", 40.213, 190.700], ["M9", 40.213, 192.700], ["M9", 40.213, 194.700], ["M9", 46.213, 178.700], ["M9", 46.213, 180.700], ["M9", 46.213, 182.700], ["M9", 46.213, 184.700], ["M9", 46.213, 186.700], ["M9", 46.213, 188.700], ["M9", 46.213, 190.700], ["M9", 46.213, 192.700], ["M9", 46.213, 194.700], ["M9", 34.213, 228.700], ["M9", 34.213, 230.700], ["M9", 34.213, 232.700], ["M9", 34.213, 234.700], ["M9", 34.213, 236.700], ["M9", 34.213, 238.700], ["M9", 34.213, 240.700], ["M9", 34.213, 242.700], ["M9", 34.213, 244.700], ["M9", 40.213, 228.700], ["M9", 40.213, 230.700], ["M9", 40.213, 232.700], ["M9", 40.213, 234.700], ["M9", 40.213, 236.700], ["M9", 40.213, 238.700], ["M9", 40.213, 240.700], ["M9", 40.213, 242.700], ["M9", 40.213, 244.700], ["M9", 46.213, 228.700], ["M9", 46.213, 230.700], ["M9", 46.213, 232.700], ["M9", 46.213, 234.700], ["M9", 46.213, 236.700], ["M9", 46.213, 238.700], ["M9", 46.213, 240.700], ["M9", 46.213, 242.700], ["M9", 46.213, 244.700], ["M9", 84.213, 28.700], ["M9", 84.213, 30.700], ["M9", 84.213, 32.700], ["M9", 84.213, 34.700], ["M9", 84.213, 36.700], ["M9", 84.213, 38.700], ["M9", 84.213, 40.700], ["M9", 84.213, 42.700], ["M9", 84.213, 44.700], ["M9", 90.213, 28.700], ["M9", 90.213, 30.700], ["M9", 90.213, 32.700], ["M9", 90.213, 34.700], ["M9", 90.213, 36.700], ["M9", 90.213, 38.700], ["M9", 90.213, 40.700], ["M9", 90.213, 42.700], ["M9", 90.213, 44.700], ["M9", 96.213, 28.700], ["M9", 96.213, 30.700], ["M9", 96.213, 32.700], ["M9", 96.213, 34.700], ["M9", 96.213, 36.700], ["M9", 96.213, 38.700], ["M9", 96.213, 40.700], ["M9", 96.213, 42.700], ["M9", 96.213, 44.700], ["M9", 84.213, 78.700], ["M9", 84.213, 80.700], ["M9", 84.213, 82.700], ["M9", 84.213, 84.700], ["M9", 84.213, 86.700], ["M9", 84.213, 88.700], ["M9", 84.213, 90.700], ["M9", 84.213, 92.700], ["M9", 84.213, 94.700], ["M9", 90.213, 78.700], ["M9", 90.213, 80.700], ["M9", 90.213, 82.700], ["M9", 90.213, 84.700], ["M9", 90.213, 86.700], ["M9", 90.213, 88.700], ["M9", 90.213, 90.700], ["M9", 90.213, 92.700], ["M9", 90.213, 94.700], ["M9", 96.213, 78.700], ["M9", 96.213, 80.700], ["M9", 96.213, 82.700], ["M9", 96.213, 84.700], ["M9", 96.213, 86.700], ["M9", 96.213, 88.700], ["M9", 96.213, 90.700], ["M9", 96.213, 92.700], ["M9", 96.213, 94.700], ["M9", 84.213, 128.700], ["M9", 84.213, 130.700], ["M9", 84.213, 132.700], ["M9", 84.213, 134.700], ["M9", 84.213, 136.700], ["M9", 84.213, 138.700], ["M9", 84.213, 140.700], ["M9", 84.213, 142.700], ["M9", 84.213, 144.700], ["M9", 90.213, 128.700], ["M9", 90.213, 130.700], ["M9", 90.213, 132.700], ["M9", 90.213, 134.700], ["M9", 90.213, 136.700], ["M9", 90.213, 138.700], ["M9", 90.213, 140.700], ["M9", 90.213, 142.700], ["M9", 90.213, 144.700], ["M9", 96.213, 128.700], ["M9", 96.213, 130.700], ["M9", 96.213, 132.700], ["M9", 96.213, 134.700], ["M9", 96.213, 136.700], ["M9", 96.213, 138.700], ["M9", 96.213, 140.700], ["M9", 96.213, 142.700], ["M9", 96.213, 144.700], ["M9", 84.213, 178.700], ["M9", 84.213, 180.700], ["M9", 84.213, 182.700], ["M9", 84.213, 184.700], ["M9", 84.213, 186.700], ["M9", 84.213, 188.700], ["M9", 84.213, 190.700], ["M9", 84.213, 192.700], ["M9", 84.213, 194.700], ["M9", 90.213, 178.700], ["M9", 90.213, 180.700], ["M9", 90.213, 182.700], ["M9", 90.213, 184.700], ["M9", 90.213, 186.700], ["M9", 90.213, 188.700], ["M9", 90.213, 190.700], ["M9", 90.213, 192.700], ["M9", 90.213, 194.700], ["M9", 96.213, 178.700], ["M9", 96.213, 180.700], ["M9", 96.213, 182.700], ["M9", 96.213, 184.700], ["M9", 96.213, 186.700], ["M9", 96.213, 188.700], ["M9", 96.213, 190.700], ["M9", 96.213, 192.700], ["M9", 96.213, 194.700], ["M9", 84.213, 228.700], ["M9", 84.213, 230.700], ["M9", 84.213, 232.700], ["M9", 84.213, 234.700], ["M9", 84.213, 236.700], ["M9", 84.213, 238.700], ["M9", 84.213, 240.700], ["M9", 84.213, 242.700], ["M9", 84.213, 244.700], ["M9", 90.213, 228.700], ["M9", 90.213, 230.700], ["M9", 90.213, 232.700], ["M9", 90.213, 234.700], ["M9", 90.213, 236.700], ["M9", 90.213, 238.700], ["M9", 90.213, 240.700], ["M9", 90.213, 242.700], ["M9", 90.213, 244.700], ["M9", 96.213, 228.700], ["M9", 96.213, 230.700], ["M9", 96.213, 232.700], ["M9", 96.213, 234.700], ["M9", 96.213, 236.700], ["M9", 96.213, 238.700], ["M9", 96.213, 240.700], ["M9", 96.213, 242.700], ["M9", 96.213, 244.700], ["M9", 134.213, 28.700], ["M9", 134.213, 30.700], ["M9", 134.213, 32.700], ["M9", 134.213, 34.700], ["M9", 134.213, 36.700], ["M9", 134.213, 38.700], ["M9", 134.213, 40.700], ["M9", 134.213, 42.700], ["M9", 134.213, 44.700], ["M9", 140.213, 28.700], ["M9", 140.213, 30.700], ["M9", 140.213, 32.700], ["M9", 140.213, 34.700], ["M9", 140.213, 36.700], ["M9", 140.213, 38.700], ["M9", 140.213, 40.700], ["M9", 140.213, 42.700], ["M9", 140.213, 44.700], ["M9", 146.213, 28.700], ["M9", 146.213, 30.700], ["M9", 146.213, 32.700], ["M9", 146.213, 34.700], ["M9", 146.213, 36.700], ["M9", 146.213, 38.700], ["M9", 146.213, 40.700], ["M9", 146.213, 42.700], ["M9", 146.213, 44.700], ["M9", 134.213, 78.700], ["M9", 134.213, 80.700], ["M9", 134.213, 82.700], ["M9", 134.213, 84.700], ["M9", 134.213, 86.700], ["M9", 134.213, 88.700], ["M9", 134.213, 90.700], ["M9", 134.213, 92.700], ["M9", 134.213, 94.700], ["M9", 140.213, 78.700], ["M9", 140.213, 80.700], ["M9", 140.213, 82.700], ["M9", 140.213, 84.700], ["M9", 140.213, 86.700], ["M9", 140.213, 88.700], ["M9", 140.213, 90.700], ["M9", 140.213, 92.700], ["M9", 140.213, 94.700], ["M9", 146.213, 78.700], ["M9", 146.213, 80.700], ["M9", 146.213, 82.700], ["M9", 146.213, 84.700], ["M9", 146.213, 86.700], ["M9", 146.213, 88.700], ["M9", 146.213, 90.700], ["M9", 146.213, 92.700], ["M9", 146.213, 94.700], ["M9", 134.213, 128.700], ["M9", 134.213, 130.700], ["M9", 134.213, 132.700], ["M9", 134.213, 134.700], ["M9", 134.213, 136.700], ["M9", 134.213, 138.700], ["M9", 134.213, 140.700], ["M9", 134.213, 142.700], ["M9", 134.213, 144.700], ["M9", 140.213, 128.700], ["M9", 140.213, 130.700], ["M9", 140.213, 132.700], ["M9", 140.213, 134.700], ["M9", 140.213, 136.700], ["M9", 140.213, 138.700], ["M9", 140.213, 140.700], ["M9", 140.213, 142.700], ["M9", 140.213, 144.700], ["M9", 146.213, 128.700], ["M9", 146.213, 130.700], ["M9", 146.213, 132.700], ["M9", 146.213, 134.700], ["M9", 146.213, 136.700], ["M9", 146.213, 138.700], ["M9", 146.213, 140.700], ["M9", 146.213, 142.700], ["M9", 146.213, 144.700], ["M9", 134.213, 178.700], ["M9", 134.213, 180.700], ["M9", 134.213, 182.700], ["M9", 134.213, 184.700], ["M9", 134.213, 186.700], ["M9", 134.213, 188.700], ["M9", 134.213, 190.700], ["M9", 134.213, 192.700], ["M9", 134.213, 194.700], ["M9", 140.213, 178.700], ["M9", 140.213, 180.700], ["M9", 140.213, 182.700], ["M9", 140.213, 184.700], ["M9", 140.213, 186.700], ["M9", 140.213, 188.700], ["M9", 140.213, 190.700], ["M9", 140.213, 192.700], ["M9", 140.213, 194.700], ["M9", 146.213, 178.700], ["M9", 146.213, 180.700], ["M9", 146.213, 182.700], ["M9", 146.213, 184.700], ["M9", 146.213, 186.700], ["M9", 146.213, 188.700], ["M9", 146.213, 190.700], ["M9", 146.213, 192.700], ["M9", 146.213, 194.700], ["M9", 134.213, 228.700], ["M9", 134.213, 230.700], ["M9", 134.213, 232.700], ["M9", 134.213, 234.700], ["M9", 134.213, 236.700], ["M9", 134.213, 238.700], ["M9", 134.213, 240.700], ["M9", 134.213, 242.700], ["M9", 134.213, 244.700], ["M9", 140.213, 228.700], ["M9", 140.213, 230.700], ["M9", 140.213, 232.700], ["M9", 140.213, 234.700], ["M9", 140.213, 236.700], ["M9", 140.213, 238.700], ["M9", 140.213, 240.700], ["M9", 140.213, 242.700], ["M9", 140.213, 244.700], ["M9", 146.213, 228.700], ["M9", 146.213, 230.700], ["M9", 146.213, 232.700], ["M9", 146.213, 234.700], ["M9", 146.213, 236.700], ["M9", 146.213, 238.700], ["M9", 146.213, 240.700], ["M9", 146.213, 242.700], ["M9", 146.213, 244.700], ["M9", 184.213, 28.700], ["M9", 184.213, 30.700], ["M9", 184.213, 32.700], ["M9", 184.213, 34.700], ["M9", 184.213, 36.700], ["M9", 184.213, 38.700], ["M9", 184.213, 40.700], ["M9", 184.213, 42.700], ["M9", 184.213, 44.700], ["M9", 190.213, 28.700], ["M9", 190.213, 30.700], ["M9", 190.213, 32.700], ["M9", 190.213, 34.700], ["M9", 190.213, 36.700], ["M9", 190.213, 38.700], ["M9", 190.213, 40.700], ["M9", 190.213, 42.700], ["M9", 190.213, 44.700], ["M9", 196.213, 28.700], ["M9", 196.213, 30.700], ["M9", 196.213, 32.700], ["M9", 196.213, 34.700], ["M9", 196.213, 36.700], ["M9", 196.213, 38.700], ["M9", 196.213, 40.700], ["M9", 196.213, 42.700], ["M9", 196.213, 44.700], ["M9", 184.213, 78.700], ["M9", 184.213, 80.700], ["M9", 184.213, 82.700], ["M9", 184.213, 84.700], ["M9", 184.213, 86.700], ["M9", 184.213, 88.700], ["M9", 184.213, 90.700], ["M9", 184.213, 92.700], ["M9", 184.213, 94.700], ["M9", 190.213, 78.700], ["M9", 190.213, 80.700], ["M9", 190.213, 82.700], ["M9", 190.213, 84.700], ["M9", 190.213, 86.700], ["M9", 190.213, 88.700], ["M9", 190.213, 90.700], ["M9", 190.213, 92.700], ["M9", 190.213, 94.700], ["M9", 196.213, 78.700], ["M9", 196.213, 80.700], ["M9", 196.213, 82.700], ["M9", 196.213, 84.700], ["M9", 196.213, 86.700], ["M9", 196.213, 88.700], ["M9", 196.213, 90.700], ["M9", 196.213, 92.700], ["M9", 196.213, 94.700], ["M9", 184.213, 128.700], ["M9", 184.213, 130.700], ["M9", 184.213, 132.700], ["M9", 184.213, 134.700], ["M9", 184.213, 136.700], ["M9", 184.213, 138.700], ["M9", 184.213, 140.700], ["M9", 184.213, 142.700], ["M9", 184.213, 144.700], ["M9", 190.213, 128.700], ["M9", 190.213, 130.700], ["M9", 190.213, 132.700], ["M9", 190.213, 134.700], ["M9", 190.213, 136.700], ["M9", 190.213, 138.700], ["M9", 190.213, 140.700], ["M9", 190.213, 142.700], ["M9", 190.213, 144.700], ["M9", 196.213, 128.700], ["M9", 196.213, 130.700], ["M9", 196.213, 132.700], ["M9", 196.213, 134.700], ["M9", 196.213, 136.700], ["M9", 196.213, 138.700], ["M9", 196.213, 140.700], ["M9", 196.213, 142.700], ["M9", 196.213, 144.700], ["M9", 184.213, 178.700], ["M9", 184.213, 180.700], ["M9", 184.213, 182.700], ["M9", 184.213, 184.700], ["M9", 184.213, 186.700], ["M9", 184.213, 188.700], ["M9", 184.213, 190.700], ["M9", 184.213, 192.700], ["M9", 184.213, 194.700], ["M9", 190.213, 178.700], ["M9", 190.213, 180.700], ["M9", 190.213, 182.700], ["M9", 190.213, 184.700], ["M9", 190.213, 186.700], ["M9", 190.213, 188.700], ["M9", 190.213, 190.700], ["M9", 190.213, 192.700], ["M9", 190.213, 194.700], ["M9", 196.213, 178.700], ["M9", 196.213, 180.700], ["M9", 196.213, 182.700], ["M9", 196.213, 184.700], ["M9", 196.213, 186.700], ["M9", 196.213, 188.700], ["M9", 196.213, 190.700], ["M9", 196.213, 192.700], ["M9", 196.213, 194.700], ["M9", 184.213, 228.700], ["M9", 184.213, 230.700], ["M9", 184.213, 232.700], ["M9", 184.213, 234.700], ["M9", 184.213, 236.700], ["M9", 184.213, 238.700], ["M9", 184.213, 240.700], ["M9", 184.213, 242.700], ["M9", 184.213, 244.700], ["M9", 190.213, 228.700], ["M9", 190.213, 230.700], ["M9", 190.213, 232.700], ["M9", 190.213, 234.700], ["M9", 190.213, 236.700], ["M9", 190.213, 238.700], ["M9", 190.213, 240.700], ["M9", 190.213, 242.700], ["M9", 190.213, 244.700], ["M9", 196.213, 228.700], ["M9", 196.213, 230.700], ["M9", 196.213, 232.700], ["M9", 196.213, 234.700], ["M9", 196.213, 236.700], ["M9", 196.213, 238.700], ["M9", 196.213, 240.700], ["M9", 196.213, 242.700], ["M9", 196.213, 244.700], ["M9", 234.213, 28.700], ["M9", 234.213, 30.700], ["M9", 234.213, 32.700], ["M9", 234.213, 34.700], ["M9", 234.213, 36.700], ["M9", 234.213, 38.700], ["M9", 234.213, 40.700], ["M9", 234.213, 42.700], ["M9", 234.213, 44.700], ["M9", 240.213, 28.700], ["M9", 240.213, 30.700], ["M9", 240.213, 32.700], ["M9", 240.213, 34.700], ["M9", 240.213, 36.700], ["M9", 240.213, 38.700], ["M9", 240.213, 40.700], ["M9", 240.213, 42.700], ["M9", 240.213, 44.700], ["M9", 246.213, 28.700], ["M9", 246.213, 30.700], ["M9", 246.213, 32.700], ["M9", 246.213, 34.700], ["M9", 246.213, 36.700], ["M9", 246.213, 38.700], ["M9", 246.213, 40.700], ["M9", 246.213, 42.700], ["M9", 246.213, 44.700], ["M9", 234.213, 78.700], ["M9", 234.213, 80.700], ["M9", 234.213, 82.700], ["M9", 234.213, 84.700], ["M9", 234.213, 86.700], ["M9", 234.213, 88.700], ["M9", 234.213, 90.700], ["M9", 234.213, 92.700], ["M9", 234.213, 94.700], ["M9", 240.213, 78.700], ["M9", 240.213, 80.700], ["M9", 240.213, 82.700], ["M9", 240.213, 84.700], ["M9", 240.213, 86.700], ["M9", 240.213, 88.700], ["M9", 240.213, 90.700], ["M9", 240.213, 92.700], ["M9", 240.213, 94.700], ["M9", 246.213, 78.700], ["M9", 246.213, 80.700], ["M9", 246.213, 82.700], ["M9", 246.213, 84.700], ["M9", 246.213, 86.700], ["M9", 246.213, 88.700], ["M9", 246.213, 90.700], ["M9", 246.213, 92.700], ["M9", 246.213, 94.700], ["M9", 234.213, 128.700], ["M9", 234.213, 130.700], ["M9", 234.213, 132.700], ["M9", 234.213, 134.700], ["M9", 234.213, 136.700], ["M9", 234.213, 138.700], ["M9", 234.213, 140.700], ["M9", 234.213, 142.700], ["M9", 234.213, 144.700], ["M9", 240.213, 128.700], ["M9", 240.213, 130.700], ["M9", 240.213, 132.700], ["M9", 240.213, 134.700], ["M9", 240.213, 136.700], ["M9", 240.213, 138.700], ["M9", 240.213, 140.700], ["M9", 240.213, 142.700], ["M9", 240.213, 144.700], ["M9", 246.213, 128.700], ["M9", 246.213, 130.700], ["M9", 246.213, 132.700], ["M9", 246.213, 134.700], ["M9", 246.213, 136.700], ["M9", 246.213, 138.700], ["M9", 246.213, 140.700], ["M9", 246.213, 142.700], ["M9", 246.213, 144.700], ["M9", 234.213, 178.700], ["M9", 234.213, 180.700], ["M9", 234.213, 182.700], ["M9", 234.213, 184.700], ["M9", 234.213, 186.700], ["M9", 234.213, 188.700], ["M9", 234.213, 190.700], ["M9", 234.213, 192.700], ["M9", 234.213, 194.700], ["M9", 240.213, 178.700], ["M9", 240.213, 180.700], ["M9", 240.213, 182.700], ["M9", 240.213, 184.700], ["M9", 240.213, 186.700], ["M9", 240.213, 188.700], ["M9", 240.213, 190.700], ["M9", 240.213, 192.700], ["M9", 240.213, 194.700], ["M9", 246.213, 178.700], ["M9", 246.213, 180.700], ["M9", 246.213, 182.700], ["M9", 246.213, 184.700], ["M9", 246.213, 186.700], ["M9", 246.213, 188.700], ["M9", 246.213, 190.700], ["M9", 246.213, 192.700], ["M9", 246.213, 194.700], ["M9", 234.213, 228.700], ["M9", 234.213, 230.700], ["M9", 234.213, 232.700], ["M9", 234.213, 234.700], ["M9", 234.213, 236.700], ["M9", 234.213, 238.700], ["M9", 234.213, 240.700], ["M9", 234.213, 242.700], ["M9", 234.213, 244.700], ["M9", 240.213, 228.700], ["M9", 240.213, 230.700], ["M9", 240.213, 232.700], ["M9", 240.213, 234.700], ["M9", 240.213, 236.700], ["M9", 240.213, 238.700], ["M9", 240.213, 240.700], ["M9", 240.213, 242.700], ["M9", 240.213, 244.700], ["M9", 246.213, 228.700], ["M9", 246.213, 230.700], ["M9", 246.213, 232.700], ["M9", 246.213, 234.700], ["M9", 246.213, 236.700], ["M9", 246.213, 238.700], ["M9", 246.213, 240.700], ["M9", 246.213, 242.700], ["M9", 246.213, 244.700], ["M9", 284.213, 28.700], ["M9", 284.213, 30.700], ["M9", 284.213, 32.700], ["M9", 284.213, 34.700], ["M9", 284.213, 36.700], ["M9", 284.213, 38.700], ["M9", 284.213, 40.700], ["M9", 284.213, 42.700], ["M9", 284.213, 44.700], ["M9", 290.213, 28.700], ["M9", 290.213, 30.700], ["M9", 290.213, 32.700], ["M9", 290.213, 34.700], ["M9", 290.213, 36.700], ["M9", 290.213, 38.700], ["M9", 290.213, 40.700], ["M9", 290.213, 42.700], ["M9", 290.213, 44.700], ["M9", 296.213, 28.700], ["M9", 296.213, 30.700], ["M9", 296.213, 32.700], ["M9", 296.213, 34.700], ["M9", 296.213, 36.700], ["M9", 296.213, 38.700], ["M9", 296.213, 40.700], ["M9", 296.213, 42.700], ["M9", 296.213, 44.700], ["M9", 284.213, 78.700], ["M9", 284.213, 80.700], ["M9", 284.213, 82.700], ["M9", 284.213, 84.700], ["M9", 284.213, 86.700], ["M9", 284.213, 88.700], ["M9", 284.213, 90.700], ["M9", 284.213, 92.700], ["M9", 284.213, 94.700], ["M9", 290.213, 78.700], ["M9", 290.213, 80.700], ["M9", 290.213, 82.700], ["M9", 290.213, 84.700], ["M9", 290.213, 86.700], ["M9", 290.213, 88.700], ["M9", 290.213, 90.700], ["M9", 290.213, 92.700], ["M9", 290.213, 94.700], ["M9", 296.213, 78.700], ["M9", 296.213, 80.700], ["M9", 296.213, 82.700], ["M9", 296.213, 84.700], ["M9", 296.213, 86.700], ["M9", 296.213, 88.700], ["M9", 296.213, 90.700], ["M9", 296.213, 92.700], ["M9", 296.213, 94.700], ["M9", 284.213, 128.700], ["M9", 284.213, 130.700], ["M9", 284.213, 132.700], ["M9", 284.213, 134.700], ["M9", 284.213, 136.700], ["M9", 284.213, 138.700], ["M9", 284.213, 140.700], ["M9", 284.213, 142.700], ["M9", 284.213, 144.700], ["M9", 290.213, 128.700], ["M9", 290.213, 130.700], ["M9", 290.213, 132.700], ["M9", 290.213, 134.700], ["M9", 290.213, 136.700], ["M9", 290.213, 138.700], ["M9", 290.213, 140.700], ["M9", 290.213, 142.700], ["M9", 290.213, 144.700], ["M9", 296.213, 128.700], ["M9", 296.213, 130.700], ["M9", 296.213, 132.700], ["M9", 296.213, 134.700], ["M9", 296.213, 136.700], ["M9", 296.213, 138.700], ["M9", 296.213, 140.700], ["M9", 296.213, 142.700], ["M9", 296.213, 144.700], ["M9", 284.213, 178.700], ["M9", 284.213, 180.700], ["M9", 284.213, 182.700], ["M9", 284.213, 184.700], ["M9", 284.213, 186.700], ["M9", 284.213, 188.700], ["M9", 284.213, 190.700], ["M9", 284.213, 192.700], ["M9", 284.213, 194.700], ["M9", 290.213, 178.700], ["M9", 290.213, 180.700], ["M9", 290.213, 182.700], ["M9", 290.213, 184.700], ["M9", 290.213, 186.700], ["M9", 290.213, 188.700], ["M9", 290.213, 190.700], ["M9", 290.213, 192.700], ["M9", 290.213, 194.700], ["M9", 296.213, 178.700], ["M9", 296.213, 180.700], ["M9", 296.213, 182.700], ["M9", 296.213, 184.700], ["M9", 296.213, 186.700], ["M9", 296.213, 188.700], ["M9", 296.213, 190.700], ["M9", 296.213, 192.700], ["M9", 296.213, 194.700], ["M9", 284.213, 228.700], ["M9", 284.213, 230.700], ["M9", 284.213, 232.700], ["M9", 284.213, 234.700], ["M9", 284.213, 236.700], ["M9", 284.213, 238.700], ["M9", 284.213, 240.700], ["M9", 284.213, 242.700], ["M9", 284.213, 244.700], ["M9", 290.213, 228.700], ["M9", 290.213, 230.700], ["M9", 290.213, 232.700], ["M9", 290.213, 234.700], ["M9", 290.213, 236.700], ["M9", 290.213, 238.700], ["M9", 290.213, 240.700], ["M9", 290.213, 242.700], ["M9", 290.213, 244.700], ["M9", 296.213, 228.700], ["M9", 296.213, 230.700], ["M9", 296.213, 232.700], ["M9", 296.213, 234.700], ["M9", 296.213, 236.700], ["M9", 296.213, 238.700], ["M9", 296.213, 240.700], ["M9", 296.213, 242.700], ["M9", 296.213, 244.700]]
sources.VSS = [["M9", 9.213, 3.700], ["M9", 9.213, 5.700], ["M9", 9.213, 7.700], ["M9", 9.213, 9.700], ["M9", 9.213, 11.700], ["M9", 9.213, 13.700], ["M9", 9.213, 15.700], ["M9", 9.213, 17.700], ["M9", 9.213, 19.700], ["M9", 15.213, 3.700], ["M9", 15.213, 5.700], ["M9", 15.213, 7.700], ["M9", 15.213, 9.700], ["M9", 15.213, 11.700], ["M9", 15.213, 13.700], ["M9", 15.213, 15.700], ["M9", 15.213, 17.700], ["M9", 15.213, 19.700], ["M9", 21.213, 3.700], ["M9", 21.213, 5.700], ["M9", 21.213, 7.700], ["M9", 21.213, 9.700], ["M9", 21.213, 11.700], ["M9", 21.213, 13.700], ["M9", 21.213, 15.700], ["M9", 21.213, 17.700], ["M9", 21.213, 19.700], ["M9", 9.213, 53.700], ["M9", 9.213, 55.700], ["M9", 9.213, 57.700], ["M9", 9.213, 59.700], ["M9", 9.213, 61.700], ["M9", 9.213, 63.700], ["M9", 9.213, 65.700], ["M9", 9.213, 67.700], ["M9", 9.213, 69.700], ["M9", 15.213, 53.700], ["M9", 15.213, 55.700], ["M9", 15.213, 57.700], ["M9", 15.213, 59.700], ["M9", 15.213, 61.700], ["M9", 15.213, 63.700], ["M9", 15.213, 65.700], ["M9", 15.213, 67.700], ["M9", 15.213, 69.700], ["M9", 21.213, 53.700], ["M9", 21.213, 55.700], ["M9", 21.213, 57.700], ["M9", 21.213, 59.700], ["M9", 21.213, 61.700], ["M9", 21.213, 63.700], ["M9", 21.213, 65.700], ["M9", 21.213, 67.700], ["M9", 21.213, 69.700], ["M9", 9.213, 103.700], ["M9", 9.213, 105.700], ["M9", 9.213, 107.700], ["M9", 9.213, 109.700], ["M9", 9.213, 111.700], ["M9", 9.213, 113.700], ["M9", 9.213, 115.700], ["M9", 9.213, 117.700], ["M9", 9.213, 119.700], ["M9", 15.213, 103.700], ["M9", 15.213, 105.700], ["M9", 15.213, 107.700], ["M9", 15.213, 109.700], ["M9", 15.213, 111.700], ["M9", 15.213, 113.700], ["M9", 15.213, 115.700], ["M9", 15.213, 117.700], ["M9", 15.213, 119.700], ["M9", 21.213, 103.700], ["M9", 21.213, 105.700], ["M9", 21.213, 107.700], ["M9", 21.213, 109.700], ["M9", 21.213, 111.700], ["M9", 21.213, 113.700], ["M9", 21.213, 115.700], ["M9", 21.213, 117.700], ["M9", 21.213, 119.700], ["M9", 9.213, 153.700], ["M9", 9.213, 155.700], ["M9", 9.213, 157.700], ["M9", 9.213, 159.700], ["M9", 9.213, 161.700], ["M9", 9.213, 163.700], ["M9", 9.213, 165.700], ["M9", 9.213, 167.700], ["M9", 9.213, 169.700], ["M9", 15.213, 153.700], ["M9", 15.213, 155.700], ["M9", 15.213, 157.700], ["M9", 15.213, 159.700], ["M9", 15.213, 161.700], ["M9", 15.213, 163.700], ["M9", 15.213, 165.700], ["M9", 15.213, 167.700], ["M9", 15.213, 169.700], ["M9", 21.213, 153.700], ["M9", 21.213, 155.700], ["M9", 21.213, 157.700], ["M9", 21.213, 159.700], ["M9", 21.213, 161.700], ["M9", 21.213, 163.700], ["M9", 21.213, 165.700], ["M9", 21.213, 167.700], ["M9", 21.213, 169.700], ["M9", 9.213, 203.700], ["M9", 9.213, 205.700], ["M9", 9.213, 207.700], ["M9", 9.213, 209.700], ["M9", 9.213, 211.700], ["M9", 9.213, 213.700], ["M9", 9.213, 215.700], ["M9", 9.213, 217.700], ["M9", 9.213, 219.700], ["M9", 15.213, 203.700], ["M9", 15.213, 205.700], ["M9", 15.213, 207.700], ["M9", 15.213, 209.700], ["M9", 15.213, 211.700], ["M9", 15.213, 213.700], ["M9", 15.213, 215.700], ["M9", 15.213, 217.700], ["M9", 15.213, 219.700], ["M9", 21.213, 203.700], ["M9", 21.213, 205.700], ["M9", 21.213, 207.700], ["M9", 21.213, 209.700], ["M9", 21.213, 211.700], ["M9", 21.213, 213.700], ["M9", 21.213, 215.700], ["M9", 21.213, 217.700], ["M9", 21.213, 219.700], ["M9", 59.213, 3.700], ["M9", 59.213, 5.700], ["M9", 59.213, 7.700], ["M9", 59.213, 9.700], ["M9", 59.213, 11.700], ["M9", 59.213, 13.700], ["M9", 59.213, 15.700], ["M9", 59.213, 17.700], ["M9", 59.213, 19.700], ["M9", 65.213, 3.700], ["M9", 65.213, 5.700], ["M9", 65.213, 7.700], ["M9", 65.213, 9.700], ["M9", 65.213, 11.700], ["M9", 65.213, 13.700], ["M9", 65.213, 15.700], ["M9", 65.213, 17.700], ["M9", 65.213, 19.700], ["M9", 71.213, 3.700], ["M9", 71.213, 5.700], ["M9", 71.213, 7.700], ["M9", 71.213, 9.700], ["M9", 71.213, 11.700], ["M9", 71.213, 13.700], ["M9", 71.213, 15.700], ["M9", 71.213, 17.700], ["M9", 71.213, 19.700], ["M9", 59.213, 53.700], ["M9", 59.213, 55.700], ["M9", 59.213, 57.700], ["M9", 59.213, 59.700], ["M9", 59.213, 61.700], ["M9", 59.213, 63.700], ["M9", 59.213, 65.700], ["M9", 59.213, 67.700], ["M9", 59.213, 69.700], ["M9", 65.213, 53.700], ["M9", 65.213, 55.700], ["M9", 65.213, 57.700], ["M9", 65.213, 59.700], ["M9", 65.213, 61.700], ["M9", 65.213, 63.700], ["M9", 65.213, 65.700], ["M9", 65.213, 67.700], ["M9", 65.213, 69.700], ["M9", 71.213, 53.700], ["M9", 71.213, 55.700], ["M9", 71.213, 57.700], ["M9", 71.213, 59.700], ["M9", 71.213, 61.700], ["M9", 71.213, 63.700], ["M9", 71.213, 65.700], ["M9", 71.213, 67.700], ["M9", 71.213, 69.700], ["M9", 59.213, 103.700], ["M9", 59.213, 105.700], ["M9", 59.213, 107.700], ["M9", 59.213, 109.700], ["M9", 59.213, 111.700], ["M9", 59.213, 113.700], ["M9", 59.213, 115.700], ["M9", 59.213, 117.700], ["M9", 59.213, 119.700], ["M9", 65.213, 103.700], ["M9", 65.213, 105.700], ["M9", 65.213, 107.700], ["M9", 65.213, 109.700], ["M9", 65.213, 111.700], ["M9", 65.213, 113.700], ["M9", 65.213, 115.700], ["M9", 65.213, 117.700], ["M9", 65.213, 119.700], ["M9", 71.213, 103.700], ["M9", 71.213, 105.700], ["M9", 71.213, 107.700], ["M9", 71.213, 109.700], ["M9", 71.213, 111.700], ["M9", 71.213, 113.700], ["M9", 71.213, 115.700], ["M9", 71.213, 117.700], ["M9", 71.213, 119.700], ["M9", 59.213, 153.700], ["M9", 59.213, 155.700], ["M9", 59.213, 157.700], ["M9", 59.213, 159.700], ["M9", 59.213, 161.700], ["M9", 59.213, 163.700], ["M9", 59.213, 165.700], ["M9", 59.213, 167.700], ["M9", 59.213, 169.700], ["M9", 65.213, 153.700], ["M9", 65.213, 155.700], ["M9", 65.213, 157.700], ["M9", 65.213, 159.700], ["M9", 65.213, 161.700], ["M9", 65.213, 163.700], ["M9", 65.213, 165.700], ["M9", 65.213, 167.700], ["M9", 65.213, 169.700], ["M9", 71.213, 153.700], ["M9", 71.213, 155.700], ["M9", 71.213, 157.700], ["M9", 71.213, 159.700], ["M9", 71.213, 161.700], ["M9", 71.213, 163.700], ["M9", 71.213, 165.700], ["M9", 71.213, 167.700], ["M9", 71.213, 169.700], ["M9", 59.213, 203.700], ["M9", 59.213, 205.700], ["M9", 59.213, 207.700], ["M9", 59.213, 209.700], ["M9", 59.213, 211.700], ["M9", 59.213, 213.700], ["M9", 59.213, 215.700], ["M9", 59.213, 217.700], ["M9", 59.213, 219.700], ["M9", 65.213, 203.700], ["M9", 65.213, 205.700], ["M9", 65.213, 207.700], ["M9", 65.213, 209.700], ["M9", 65.213, 211.700], ["M9", 65.213, 213.700], ["M9", 65.213, 215.700], ["M9", 65.213, 217.700], ["M9", 65.213, 219.700], ["M9", 71.213, 203.700], ["M9", 71.213, 205.700], ["M9", 71.213, 207.700], ["M9", 71.213, 209.700], ["M9", 71.213, 211.700], ["M9", 71.213, 213.700], ["M9", 71.213, 215.700], ["M9", 71.213, 217.700], ["M9", 71.213, 219.700], ["M9", 109.213, 3.700], ["M9", 109.213, 5.700], ["M9", 109.213, 7.700], ["M9", 109.213, 9.700], ["M9", 109.213, 11.700], ["M9", 109.213, 13.700], ["M9", 109.213, 15.700], ["M9", 109.213, 17.700], ["M9", 109.213, 19.700], ["M9", 115.213, 3.700], ["M9", 115.213, 5.700], ["M9", 115.213, 7.700], ["M9", 115.213, 9.700], ["M9", 115.213, 11.700], ["M9", 115.213, 13.700], ["M9", 115.213, 15.700], ["M9", 115.213, 17.700], ["M9", 115.213, 19.700], ["M9", 121.213, 3.700], ["M9", 121.213, 5.700], ["M9", 121.213, 7.700], ["M9", 121.213, 9.700], ["M9", 121.213, 11.700], ["M9", 121.213, 13.700], ["M9", 121.213, 15.700], ["M9", 121.213, 17.700], ["M9", 121.213, 19.700], ["M9", 109.213, 53.700], ["M9", 109.213, 55.700], ["M9", 109.213, 57.700], ["M9", 109.213, 59.700], ["M9", 109.213, 61.700], ["M9", 109.213, 63.700], ["M9", 109.213, 65.700], ["M9", 109.213, 67.700], ["M9", 109.213, 69.700], ["M9", 115.213, 53.700], ["M9", 115.213, 55.700], ["M9", 115.213, 57.700], ["M9", 115.213, 59.700], ["M9", 115.213, 61.700], ["M9", 115.213, 63.700], ["M9", 115.213, 65.700], ["M9", 115.213, 67.700], ["M9", 115.213, 69.700], ["M9", 121.213, 53.700], ["M9", 121.213, 55.700], ["M9", 121.213, 57.700], ["M9", 121.213, 59.700], ["M9", 121.213, 61.700], ["M9", 121.213, 63.700], ["M9", 121.213, 65.700], ["M9", 121.213, 67.700], ["M9", 121.213, 69.700], ["M9", 109.213, 103.700], ["M9", 109.213, 105.700], ["M9", 109.213, 107.700], ["M9", 109.213, 109.700], ["M9", 109.213, 111.700], ["M9", 109.213, 113.700], ["M9", 109.213, 115.700], ["M9", 109.213, 117.700], ["M9", 109.213, 119.700], ["M9", 115.213, 103.700], ["M9", 115.213, 105.700], ["M9", 115.213, 107.700], ["M9", 115.213, 109.700], ["M9", 115.213, 111.700], ["M9", 115.213, 113.700], ["M9", 115.213, 115.700], ["M9", 115.213, 117.700], ["M9", 115.213, 119.700], ["M9", 121.213, 103.700], ["M9", 121.213, 105.700], ["M9", 121.213, 107.700], ["M9", 121.213, 109.700], ["M9", 121.213, 111.700], ["M9", 121.213, 113.700], ["M9", 121.213, 115.700], ["M9", 121.213, 117.700], ["M9", 121.213, 119.700], ["M9", 109.213, 153.700], ["M9", 109.213, 155.700], ["M9", 109.213, 157.700], ["M9", 109.213, 159.700], ["M9", 109.213, 161.700], ["M9", 109.213, 163.700], ["M9", 109.213, 165.700], ["M9", 109.213, 167.700], ["M9", 109.213, 169.700], ["M9", 115.213, 153.700], ["M9", 115.213, 155.700], ["M9", 115.213, 157.700], ["M9", 115.213, 159.700], ["M9", 115.213, 161.700], ["M9", 115.213, 163.700], ["M9", 115.213, 165.700], ["M9", 115.213, 167.700], ["M9", 115.213, 169.700], ["M9", 121.213, 153.700], ["M9", 121.213, 155.700], ["M9", 121.213, 157.700], ["M9", 121.213, 159.700], ["M9", 121.213, 161.700], ["M9", 121.213, 163.700], ["M9", 121.213, 165.700], ["M9", 121.213, 167.700], ["M9", 121.213, 169.700], ["M9", 109.213, 203.700], ["M9", 109.213, 205.700], ["M9", 109.213, 207.700], ["M9", 109.213, 209.700], ["M9", 109.213, 211.700], ["M9", 109.213, 213.700], ["M9", 109.213, 215.700], ["M9", 109.213, 217.700], ["M9", 109.213, 219.700], ["M9", 115.213, 203.700], ["M9", 115.213, 205.700], ["M9", 115.213, 207.700], ["M9", 115.213, 209.700], ["M9", 115.213, 211.700], ["M9", 115.213, 213.700], ["M9", 115.213, 215.700], ["M9", 115.213, 217.700], ["M9", 115.213, 219.700], ["M9", 121.213, 203.700], ["M9", 121.213, 205.700], ["M9", 121.213, 207.700], ["M9", 121.213, 209.700], ["M9", 121.213, 211.700], ["M9", 121.213, 213.700], ["M9", 121.213, 215.700], ["M9", 121.213, 217.700], ["M9", 121.213, 219.700], ["M9", 159.213, 3.700], ["M9", 159.213, 5.700], ["M9", 159.213, 7.700], ["M9", 159.213, 9.700], ["M9", 159.213, 11.700], ["M9", 159.213, 13.700], ["M9", 159.213, 15.700], ["M9", 159.213, 17.700], ["M9", 159.213, 19.700], ["M9", 165.213, 3.700], ["M9", 165.213, 5.700], ["M9", 165.213, 7.700], ["M9", 165.213, 9.700], ["M9", 165.213, 11.700], ["M9", 165.213, 13.700], ["M9", 165.213, 15.700], ["M9", 165.213, 17.700], ["M9", 165.213, 19.700], ["M9", 171.213, 3.700], ["M9", 171.213, 5.700], ["M9", 171.213, 7.700], ["M9", 171.213, 9.700], ["M9", 171.213, 11.700], ["M9", 171.213, 13.700], ["M9", 171.213, 15.700], ["M9", 171.213, 17.700], ["M9", 171.213, 19.700], ["M9", 159.213, 53.700], ["M9", 159.213, 55.700], ["M9", 159.213, 57.700], ["M9", 159.213, 59.700], ["M9", 159.213, 61.700], ["M9", 159.213, 63.700], ["M9", 159.213, 65.700], ["M9", 159.213, 67.700], ["M9", 159.213, 69.700], ["M9", 165.213, 53.700], ["M9", 165.213, 55.700], ["M9", 165.213, 57.700], ["M9", 165.213, 59.700], ["M9", 165.213, 61.700], ["M9", 165.213, 63.700], ["M9", 165.213, 65.700], ["M9", 165.213, 67.700], ["M9", 165.213, 69.700], ["M9", 171.213, 53.700], ["M9", 171.213, 55.700], ["M9", 171.213, 57.700], ["M9", 171.213, 59.700], ["M9", 171.213, 61.700], ["M9", 171.213, 63.700], ["M9", 171.213, 65.700], ["M9", 171.213, 67.700], ["M9", 171.213, 69.700], ["M9", 159.213, 103.700], ["M9", 159.213, 105.700], ["M9", 159.213, 107.700], ["M9", 159.213, 109.700], ["M9", 159.213, 111.700], ["M9", 159.213, 113.700], ["M9", 159.213, 115.700], ["M9", 159.213, 117.700], ["M9", 159.213, 119.700], ["M9", 165.213, 103.700], ["M9", 165.213, 105.700], ["M9", 165.213, 107.700], ["M9", 165.213, 109.700], ["M9", 165.213, 111.700], ["M9", 165.213, 113.700], ["M9", 165.213, 115.700], ["M9", 165.213, 117.700], ["M9", 165.213, 119.700], ["M9", 171.213, 103.700], ["M9", 171.213, 105.700], ["M9", 171.213, 107.700], ["M9", 171.213, 109.700], ["M9", 171.213, 111.700], ["M9", 171.213, 113.700], ["M9", 171.213, 115.700], ["M9", 171.213, 117.700], ["M9", 171.213, 119.700], ["M9", 159.213, 153.700], ["M9", 159.213, 155.700], ["M9", 159.213, 157.700], ["M9", 159.213, 159.700], ["M9", 159.213, 161.700], ["M9", 159.213, 163.700], ["M9", 159.213, 165.700], ["M9", 159.213, 167.700], ["M9", 159.213, 169.700], ["M9", 165.213, 153.700], ["M9", 165.213, 155.700], ["M9", 165.213, 157.700], ["M9", 165.213, 159.700], ["M9", 165.213, 161.700], ["M9", 165.213, 163.700], ["M9", 165.213, 165.700], ["M9", 165.213, 167.700], ["M9", 165.213, 169.700], ["M9", 171.213, 153.700], ["M9", 171.213, 155.700], ["M9", 171.213, 157.700], ["M9", 171.213, 159.700], ["M9", 171.213, 161.700], ["M9", 171.213, 163.700], ["M9", 171.213, 165.700], ["M9", 171.213, 167.700], ["M9", 171.213, 169.700], ["M9", 159.213, 203.700], ["M9", 159.213, 205.700], ["M9", 159.213, 207.700], ["M9", 159.213, 209.700], ["M9", 159.213, 211.700], ["M9", 159.213, 213.700], ["M9", 159.213, 215.700], ["M9", 159.213, 217.700], ["M9", 159.213, 219.700], ["M9", 165.213, 203.700], ["M9", 165.213, 205.700], ["M9", 165.213, 207.700], ["M9", 165.213, 209.700], ["M9", 165.213, 211.700], ["M9", 165.213, 213.700], ["M9", 165.213, 215.700], ["M9", 165.213, 217.700], ["M9", 165.213, 219.700], ["M9", 171.213, 203.700], ["M9", 171.213, 205.700], ["M9", 171.213, 207.700], ["M9", 171.213, 209.700], ["M9", 171.213, 211.700], ["M9", 171.213, 213.700], ["M9", 171.213, 215.700], ["M9", 171.213, 217.700], ["M9", 171.213, 219.700], ["M9", 209.213, 3.700], ["M9", 209.213, 5.700], ["M9", 209.213, 7.700], ["M9", 209.213, 9.700], ["M9", 209.213, 11.700], ["M9", 209.213, 13.700], ["M9", 209.213, 15.700], ["M9", 209.213, 17.700], ["M9", 209.213, 19.700], ["M9", 215.213, 3.700], ["M9", 215.213, 5.700], ["M9", 215.213, 7.700], ["M9", 215.213, 9.700], ["M9", 215.213, 11.700], ["M9", 215.213, 13.700], ["M9", 215.213, 15.700], ["M9", 215.213, 17.700], ["M9", 215.213, 19.700], ["M9", 221.213, 3.700], ["M9", 221.213, 5.700], ["M9", 221.213, 7.700], ["M9", 221.213, 9.700], ["M9", 221.213, 11.700], ["M9", 221.213, 13.700], ["M9", 221.213, 15.700], ["M9", 221.213, 17.700], ["M9", 221.213, 19.700], ["M9", 209.213, 53.700], ["M9", 209.213, 55.700], ["M9", 209.213, 57.700], ["M9", 209.213, 59.700], ["M9", 209.213, 61.700], ["M9", 209.213, 63.700], ["M9", 209.213, 65.700], ["M9", 209.213, 67.700], ["M9", 209.213, 69.700], ["M9", 215.213, 53.700], ["M9", 215.213, 55.700], ["M9", 215.213, 57.700], ["M9", 215.213, 59.700], ["M9", 215.213, 61.700], ["M9", 215.213, 63.700], ["M9", 215.213, 65.700], ["M9", 215.213, 67.700], ["M9", 215.213, 69.700], ["M9", 221.213, 53.700], ["M9", 221.213, 55.700], ["M9", 221.213, 57.700], ["M9", 221.213, 59.700], ["M9", 221.213, 61.700], ["M9", 221.213, 63.700], ["M9", 221.213, 65.700], ["M9", 221.213, 67.700], ["M9", 221.213, 69.700], ["M9", 209.213, 103.700], ["M9", 209.213, 105.700], ["M9", 209.213, 107.700], ["M9", 209.213, 109.700], ["M9", 209.213, 111.700], ["M9", 209.213, 113.700], ["M9", 209.213, 115.700], ["M9", 209.213, 117.700], ["M9", 209.213, 119.700], ["M9", 215.213, 103.700], ["M9", 215.213, 105.700], ["M9", 215.213, 107.700], ["M9", 215.213, 109.700], ["M9", 215.213, 111.700], ["M9", 215.213, 113.700], ["M9", 215.213, 115.700], ["M9", 215.213, 117.700], ["M9", 215.213, 119.700], ["M9", 221.213, 103.700], ["M9", 221.213, 105.700], ["M9", 221.213, 107.700], ["M9", 221.213, 109.700], ["M9", 221.213, 111.700], ["M9", 221.213, 113.700], ["M9", 221.213, 115.700], ["M9", 221.213, 117.700], ["M9", 221.213, 119.700], ["M9", 209.213, 153.700], ["M9", 209.213, 155.700], ["M9", 209.213, 157.700], ["M9", 209.213, 159.700], ["M9", 209.213, 161.700], ["M9", 209.213, 163.700], ["M9", 209.213, 165.700], ["M9", 209.213, 167.700], ["M9", 209.213, 169.700], ["M9", 215.213, 153.700], ["M9", 215.213, 155.700], ["M9", 215.213, 157.700], ["M9", 215.213, 159.700], ["M9", 215.213, 161.700], ["M9", 215.213, 163.700], ["M9", 215.213, 165.700], ["M9", 215.213, 167.700], ["M9", 215.213, 169.700], ["M9", 221.213, 153.700], ["M9", 221.213, 155.700], ["M9", 221.213, 157.700], ["M9", 221.213, 159.700], ["M9", 221.213, 161.700], ["M9", 221.213, 163.700], ["M9", 221.213, 165.700], ["M9", 221.213, 167.700], ["M9", 221.213, 169.700], ["M9", 209.213, 203.700], ["M9", 209.213, 205.700], ["M9", 209.213, 207.700], ["M9", 209.213, 209.700], ["M9", 209.213, 211.700], ["M9", 209.213, 213.700], ["M9", 209.213, 215.700], ["M9", 209.213, 217.700], ["M9", 209.213, 219.700], ["M9", 215.213, 203.700], ["M9", 215.213, 205.700], ["M9", 215.213, 207.700], ["M9", 215.213, 209.700], ["M9", 215.213, 211.700], ["M9", 215.213, 213.700], ["M9", 215.213, 215.700], ["M9", 215.213, 217.700], ["M9", 215.213, 219.700], ["M9", 221.213, 203.700], ["M9", 221.213, 205.700], ["M9", 221.213, 207.700], ["M9", 221.213, 209.700], ["M9", 221.213, 211.700], ["M9", 221.213, 213.700], ["M9", 221.213, 215.700], ["M9", 221.213, 217.700], ["M9", 221.213, 219.700], ["M9", 259.213, 3.700], ["M9", 259.213, 5.700], ["M9", 259.213, 7.700], ["M9", 259.213, 9.700], ["M9", 259.213, 11.700], ["M9", 259.213, 13.700], ["M9", 259.213, 15.700], ["M9", 259.213, 17.700], ["M9", 259.213, 19.700], ["M9", 265.213, 3.700], ["M9", 265.213, 5.700], ["M9", 265.213, 7.700], ["M9", 265.213, 9.700], ["M9", 265.213, 11.700], ["M9", 265.213, 13.700], ["M9", 265.213, 15.700], ["M9", 265.213, 17.700], ["M9", 265.213, 19.700], ["M9", 271.213, 3.700], ["M9", 271.213, 5.700], ["M9", 271.213, 7.700], ["M9", 271.213, 9.700], ["M9", 271.213, 11.700], ["M9", 271.213, 13.700], ["M9", 271.213, 15.700], ["M9", 271.213, 17.700], ["M9", 271.213, 19.700], ["M9", 259.213, 53.700], ["M9", 259.213, 55.700], ["M9", 259.213, 57.700], ["M9", 259.213, 59.700], ["M9", 259.213, 61.700], ["M9", 259.213, 63.700], ["M9", 259.213, 65.700], ["M9", 259.213, 67.700], ["M9", 259.213, 69.700], ["M9", 265.213, 53.700], ["M9", 265.213, 55.700], ["M9", 265.213, 57.700], ["M9", 265.213, 59.700], ["M9", 265.213, 61.700], ["M9", 265.213, 63.700], ["M9", 265.213, 65.700], ["M9", 265.213, 67.700], ["M9", 265.213, 69.700], ["M9", 271.213, 53.700], ["M9", 271.213, 55.700], ["M9", 271.213, 57.700], ["M9", 271.213, 59.700], ["M9", 271.213, 61.700], ["M9", 271.213, 63.700], ["M9", 271.213, 65.700], ["M9", 271.213, 67.700], ["M9", 271.213, 69.700], ["M9", 259.213, 103.700], ["M9", 259.213, 105.700], ["M9", 259.213, 107.700], ["M9", 259.213, 109.700], ["M9", 259.213, 111.700], ["M9", 259.213, 113.700], ["M9", 259.213, 115.700], ["M9", 259.213, 117.700], ["M9", 259.213, 119.700], ["M9", 265.213, 103.700], ["M9", 265.213, 105.700], ["M9", 265.213, 107.700], ["M9", 265.213, 109.700], ["M9", 265.213, 111.700], ["M9", 265.213, 113.700], ["M9", 265.213, 115.700], ["M9", 265.213, 117.700], ["M9", 265.213, 119.700], ["M9", 271.213, 103.700], ["M9", 271.213, 105.700], ["M9", 271.213, 107.700], ["M9", 271.213, 109.700], ["M9", 271.213, 111.700], ["M9", 271.213, 113.700], ["M9", 271.213, 115.700], ["M9", 271.213, 117.700], ["M9", 271.213, 119.700], ["M9", 259.213, 153.700], ["M9", 259.213, 155.700], ["M9", 259.213, 157.700], ["M9", 259.213, 159.700], ["M9", 259.213, 161.700], ["M9", 259.213, 163.700], ["M9", 259.213, 165.700], ["M9", 259.213, 167.700], ["M9", 259.213, 169.700], ["M9", 265.213, 153.700], ["M9", 265.213, 155.700], ["M9", 265.213, 157.700], ["M9", 265.213, 159.700], ["M9", 265.213, 161.700], ["M9", 265.213, 163.700], ["M9", 265.213, 165.700], ["M9", 265.213, 167.700], ["M9", 265.213, 169.700], ["M9", 271.213, 153.700], ["M9", 271.213, 155.700], ["M9", 271.213, 157.700], ["M9", 271.213, 159.700], ["M9", 271.213, 161.700], ["M9", 271.213, 163.700], ["M9", 271.213, 165.700], ["M9", 271.213, 167.700], ["M9", 271.213, 169.700], ["M9", 259.213, 203.700], ["M9", 259.213, 205.700], ["M9", 259.213, 207.700], ["M9", 259.213, 209.700], ["M9", 259.213, 211.700], ["M9", 259.213, 213.700], ["M9", 259.213, 215.700], ["M9", 259.213, 217.700], ["M9", 259.213, 219.700], ["M9", 265.213, 203.700], ["M9", 265.213, 205.700], ["M9", 265.213, 207.700], ["M9", 265.213, 209.700], ["M9", 265.213, 211.700], ["M9", 265.213, 213.700], ["M9", 265.213, 215.700], ["M9", 265.213, 217.700], ["M9", 265.213, 219.700], ["M9", 271.213, 203.700], ["M9", 271.213, 205.700], ["M9", 271.213, 207.700], ["M9", 271.213, 209.700], ["M9", 271.213, 211.700], ["M9", 271.213, 213.700], ["M9", 271.213, 215.700], ["M9", 271.213, 217.700], ["M9", 271.213, 219.700], ["M9", 309.213, 3.700], ["M9", 309.213, 5.700], ["M9", 309.213, 7.700], ["M9", 309.213, 9.700], ["M9", 309.213, 11.700], ["M9", 309.213, 13.700], ["M9", 309.213, 15.700], ["M9", 309.213, 17.700], ["M9", 309.213, 19.700], ["M9", 315.213, 3.700], ["M9", 315.213, 5.700], ["M9", 315.213, 7.700], ["M9", 315.213, 9.700], ["M9", 315.213, 11.700], ["M9", 315.213, 13.700], ["M9", 315.213, 15.700], ["M9", 315.213, 17.700], ["M9", 315.213, 19.700], ["M9", 321.213, 3.700], ["M9", 321.213, 5.700], ["M9", 321.213, 7.700], ["M9", 321.213, 9.700], ["M9", 321.213, 11.700], ["M9", 321.213, 13.700], ["M9", 321.213, 15.700], ["M9", 321.213, 17.700], ["M9", 321.213, 19.700], ["M9", 309.213, 53.700], ["M9", 309.213, 55.700], ["M9", 309.213, 57.700], ["M9", 309.213, 59.700], ["M9", 309.213, 61.700], ["M9", 309.213, 63.700], ["M9", 309.213, 65.700], ["M9", 309.213, 67.700], ["M9", 309.213, 69.700], ["M9", 315.213, 53.700], ["M9", 315.213, 55.700], ["M9", 315.213, 57.700], ["M9", 315.213, 59.700], ["M9", 315.213, 61.700], ["M9", 315.213, 63.700], ["M9", 315.213, 65.700], ["M9", 315.213, 67.700], ["M9", 315.213, 69.700], ["M9", 321.213, 53.700], ["M9", 321.213, 55.700], ["M9", 321.213, 57.700], ["M9", 321.213, 59.700], ["M9", 321.213, 61.700], ["M9", 321.213, 63.700], ["M9", 321.213, 65.700], ["M9", 321.213, 67.700], ["M9", 321.213, 69.700], ["M9", 309.213, 103.700], ["M9", 309.213, 105.700], ["M9", 309.213, 107.700], ["M9", 309.213, 109.700], ["M9", 309.213, 111.700], ["M9", 309.213, 113.700], ["M9", 309.213, 115.700], ["M9", 309.213, 117.700], ["M9", 309.213, 119.700], ["M9", 315.213, 103.700], ["M9", 315.213, 105.700], ["M9", 315.213, 107.700], ["M9", 315.213, 109.700], ["M9", 315.213, 111.700], ["M9", 315.213, 113.700], ["M9", 315.213, 115.700], ["M9", 315.213, 117.700], ["M9", 315.213, 119.700], ["M9", 321.213, 103.700], ["M9", 321.213, 105.700], ["M9", 321.213, 107.700], ["M9", 321.213, 109.700], ["M9", 321.213, 111.700], ["M9", 321.213, 113.700], ["M9", 321.213, 115.700], ["M9", 321.213, 117.700], ["M9", 321.213, 119.700], ["M9", 309.213, 153.700], ["M9", 309.213, 155.700], ["M9", 309.213, 157.700], ["M9", 309.213, 159.700], ["M9", 309.213, 161.700], ["M9", 309.213, 163.700], ["M9", 309.213, 165.700], ["M9", 309.213, 167.700], ["M9", 309.213, 169.700], ["M9", 315.213, 153.700], ["M9", 315.213, 155.700], ["M9", 315.213, 157.700], ["M9", 315.213, 159.700], ["M9", 315.213, 161.700], ["M9", 315.213, 163.700], ["M9", 315.213, 165.700], ["M9", 315.213, 167.700], ["M9", 315.213, 169.700], ["M9", 321.213, 153.700], ["M9", 321.213, 155.700], ["M9", 321.213, 157.700], ["M9", 321.213, 159.700], ["M9", 321.213, 161.700], ["M9", 321.213, 163.700], ["M9", 321.213, 165.700], ["M9", 321.213, 167.700], ["M9", 321.213, 169.700], ["M9", 309.213, 203.700], ["M9", 309.213, 205.700], ["M9", 309.213, 207.700], ["M9", 309.213, 209.700], ["M9", 309.213, 211.700], ["M9", 309.213, 213.700], ["M9", 309.213, 215.700], ["M9", 309.213, 217.700], ["M9", 309.213, 219.700], ["M9", 315.213, 203.700], ["M9", 315.213, 205.700], ["M9", 315.213, 207.700], ["M9", 315.213, 209.700], ["M9", 315.213, 211.700], ["M9", 315.213, 213.700], ["M9", 315.213, 215.700], ["M9", 315.213, 217.700], ["M9", 315.213, 219.700], ["M9", 321.213, 203.700], ["M9", 321.213, 205.700], ["M9", 321.213, 207.700], ["M9", 321.213, 209.700], ["M9", 321.213, 211.700], ["M9", 321.213, 213.700], ["M9", 321.213, 215.700], ["M9", 321.213, 217.700], ["M9", 321.213, 219.700]]
