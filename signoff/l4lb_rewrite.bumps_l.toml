# Supply feed points at the switch's bumps over the L, for the configurations of releases 1.0 to 3.1.
# Included tables add up and never override, so each outline's bump sites stand in an include of their own.
# Feed points on the M9 straps under each 16 um bump pad, bumps 50 um apart on each rail (scripts/power_sources.py)
[power]
sources.VDD = [["M9", 7.500, 5.500], ["M9", 7.500, 7.500], ["M9", 7.500, 9.500], ["M9", 7.500, 11.500], ["M9", 7.500, 13.500], ["M9", 7.500, 15.500], ["M9", 7.500, 17.500], ["M9", 7.500, 19.500], ["M9", 17.500, 5.500], ["M9", 17.500, 7.500], ["M9", 17.500, 9.500], ["M9", 17.500, 11.500], ["M9", 17.500, 13.500], ["M9", 17.500, 15.500], ["M9", 17.500, 17.500], ["M9", 17.500, 19.500], ["M9", 7.500, 55.500], ["M9", 7.500, 57.500], ["M9", 7.500, 59.500], ["M9", 7.500, 61.500], ["M9", 7.500, 63.500], ["M9", 7.500, 65.500], ["M9", 7.500, 67.500], ["M9", 7.500, 69.500], ["M9", 17.500, 55.500], ["M9", 17.500, 57.500], ["M9", 17.500, 59.500], ["M9", 17.500, 61.500], ["M9", 17.500, 63.500], ["M9", 17.500, 65.500], ["M9", 17.500, 67.500], ["M9", 17.500, 69.500], ["M9", 7.500, 105.500], ["M9", 7.500, 107.500], ["M9", 7.500, 109.500], ["M9", 7.500, 111.500], ["M9", 7.500, 113.500], ["M9", 7.500, 115.500], ["M9", 7.500, 117.500], ["M9", 7.500, 119.500], ["M9", 17.500, 105.500], ["M9", 17.500, 107.500], ["M9", 17.500, 109.500], ["M9", 17.500, 111.500], ["M9", 17.500, 113.500], ["M9", 17.500, 115.500], ["M9", 17.500, 117.500], ["M9", 17.500, 119.500], ["M9", 7.500, 155.500], ["M9", 7.500, 157.500], ["M9", 7.500, 159.500], ["M9", 7.500, 161.500], ["M9", 7.500, 163.500], ["M9", 7.500, 165.500], ["M9", 7.500, 167.500], ["M9", 7.500, 169.500], ["M9", 17.500, 155.500], ["M9", 17.500, 157.500], ["M9", 17.500, 159.500], ["M9", 17.500, 161.500], ["M9", 17.500, 163.500], ["M9", 17.500, 165.500], ["M9", 17.500, 167.500], ["M9", 17.500, 169.500], ["M9", 7.500, 205.500], ["M9", 7.500, 207.500], ["M9", 7.500, 209.500], ["M9", 7.500, 211.500], ["M9", 7.500, 213.500], ["M9", 7.500, 215.500], ["M9", 7.500, 217.500], ["M9", 7.500, 219.500], ["M9", 17.500, 205.500], ["M9", 17.500, 207.500], ["M9", 17.500, 209.500], ["M9", 17.500, 211.500], ["M9", 17.500, 213.500], ["M9", 17.500, 215.500], ["M9", 17.500, 217.500], ["M9", 17.500, 219.500], ["M9", 57.500, 5.500], ["M9", 57.500, 7.500], ["M9", 57.500, 9.500], ["M9", 57.500, 11.500], ["M9", 57.500, 13.500], ["M9", 57.500, 15.500], ["M9", 57.500, 17.500], ["M9", 57.500, 19.500], ["M9", 67.500, 5.500], ["M9", 67.500, 7.500], ["M9", 67.500, 9.500], ["M9", 67.500, 11.500], ["M9", 67.500, 13.500], ["M9", 67.500, 15.500], ["M9", 67.500, 17.500], ["M9", 67.500, 19.500], ["M9", 57.500, 55.500], ["M9", 57.500, 57.500], ["M9", 57.500, 59.500], ["M9", 57.500, 61.500], ["M9", 57.500, 63.500], ["M9", 57.500, 65.500], ["M9", 57.500, 67.500], ["M9", 57.500, 69.500], ["M9", 67.500, 55.500], ["M9", 67.500, 57.500], ["M9", 67.500, 59.500], ["M9", 67.500, 61.500], ["M9", 67.500, 63.500], ["M9", 67.500, 65.500], ["M9", 67.500, 67.500], ["M9", 67.500, 69.500], ["M9", 57.500, 105.500], ["M9", 57.500, 107.500], ["M9", 57.500, 109.500], ["M9", 57.500, 111.500], ["M9", 57.500, 113.500], ["M9", 57.500, 115.500], ["M9", 57.500, 117.500], ["M9", 57.500, 119.500], ["M9", 67.500, 105.500], ["M9", 67.500, 107.500], ["M9", 67.500, 109.500], ["M9", 67.500, 111.500], ["M9", 67.500, 113.500], ["M9", 67.500, 115.500], ["M9", 67.500, 117.500], ["M9", 67.500, 119.500], ["M9", 57.500, 155.500], ["M9", 57.500, 157.500], ["M9", 57.500, 159.500], ["M9", 57.500, 161.500], ["M9", 57.500, 163.500], ["M9", 57.500, 165.500], ["M9", 57.500, 167.500], ["M9", 57.500, 169.500], ["M9", 67.500, 155.500], ["M9", 67.500, 157.500], ["M9", 67.500, 159.500], ["M9", 67.500, 161.500], ["M9", 67.500, 163.500], ["M9", 67.500, 165.500], ["M9", 67.500, 167.500], ["M9", 67.500, 169.500], ["M9", 57.500, 205.500], ["M9", 57.500, 207.500], ["M9", 57.500, 209.500], ["M9", 57.500, 211.500], ["M9", 57.500, 213.500], ["M9", 57.500, 215.500], ["M9", 57.500, 217.500], ["M9", 57.500, 219.500], ["M9", 67.500, 205.500], ["M9", 67.500, 207.500], ["M9", 67.500, 209.500], ["M9", 67.500, 211.500], ["M9", 67.500, 213.500], ["M9", 67.500, 215.500], ["M9", 67.500, 217.500], ["M9", 67.500, 219.500], ["M9", 107.500, 5.500], ["M9", 107.500, 7.500], ["M9", 107.500, 9.500], ["M9", 107.500, 11.500], ["M9", 107.500, 13.500], ["M9", 107.500, 15.500], ["M9", 107.500, 17.500], ["M9", 107.500, 19.500], ["M9", 117.500, 5.500], ["M9", 117.500, 7.500], ["M9", 117.500, 9.500], ["M9", 117.500, 11.500], ["M9", 117.500, 13.500], ["M9", 117.500, 15.500], ["M9", 117.500, 17.500], ["M9", 117.500, 19.500], ["M9", 107.500, 55.500], ["M9", 107.500, 57.500], ["M9", 107.500, 59.500], ["M9", 107.500, 61.500], ["M9", 107.500, 63.500], ["M9", 107.500, 65.500], ["M9", 107.500, 67.500], ["M9", 107.500, 69.500], ["M9", 117.500, 55.500], ["M9", 117.500, 57.500], ["M9", 117.500, 59.500], ["M9", 117.500, 61.500], ["M9", 117.500, 63.500], ["M9", 117.500, 65.500], ["M9", 117.500, 67.500], ["M9", 117.500, 69.500], ["M9", 107.500, 105.500], ["M9", 107.500, 107.500], ["M9", 107.500, 109.500], ["M9", 107.500, 111.500], ["M9", 107.500, 113.500], ["M9", 107.500, 115.500], ["M9", 107.500, 117.500], ["M9", 107.500, 119.500], ["M9", 117.500, 105.500], ["M9", 117.500, 107.500], ["M9", 117.500, 109.500], ["M9", 117.500, 111.500], ["M9", 117.500, 113.500], ["M9", 117.500, 115.500], ["M9", 117.500, 117.500], ["M9", 117.500, 119.500], ["M9", 107.500, 155.500], ["M9", 107.500, 157.500], ["M9", 107.500, 159.500], ["M9", 107.500, 161.500], ["M9", 107.500, 163.500], ["M9", 107.500, 165.500], ["M9", 107.500, 167.500], ["M9", 107.500, 169.500], ["M9", 117.500, 155.500], ["M9", 117.500, 157.500], ["M9", 117.500, 159.500], ["M9", 117.500, 161.500], ["M9", 117.500, 163.500], ["M9", 117.500, 165.500], ["M9", 117.500, 167.500], ["M9", 117.500, 169.500], ["M9", 107.500, 205.500], ["M9", 107.500, 207.500], ["M9", 107.500, 209.500], ["M9", 107.500, 211.500], ["M9", 107.500, 213.500], ["M9", 107.500, 215.500], ["M9", 107.500, 217.500], ["M9", 107.500, 219.500], ["M9", 117.500, 205.500], ["M9", 117.500, 207.500], ["M9", 117.500, 209.500], ["M9", 117.500, 211.500], ["M9", 117.500, 213.500], ["M9", 117.500, 215.500], ["M9", 117.500, 217.500], ["M9", 117.500, 219.500], ["M9", 157.500, 5.500], ["M9", 157.500, 7.500], ["M9", 157.500, 9.500], ["M9", 157.500, 11.500], ["M9", 157.500, 13.500], ["M9", 157.500, 15.500], ["M9", 157.500, 17.500], ["M9", 157.500, 19.500], ["M9", 167.500, 5.500], ["M9", 167.500, 7.500], ["M9", 167.500, 9.500], ["M9", 167.500, 11.500], ["M9", 167.500, 13.500], ["M9", 167.500, 15.500], ["M9", 167.500, 17.500], ["M9", 167.500, 19.500], ["M9", 157.500, 55.500], ["M9", 157.500, 57.500], ["M9", 157.500, 59.500], ["M9", 157.500, 61.500], ["M9", 157.500, 63.500], ["M9", 157.500, 65.500], ["M9", 157.500, 67.500], ["M9", 157.500, 69.500], ["M9", 167.500, 55.500], ["M9", 167.500, 57.500], ["M9", 167.500, 59.500], ["M9", 167.500, 61.500], ["M9", 167.500, 63.500], ["M9", 167.500, 65.500], ["M9", 167.500, 67.500], ["M9", 167.500, 69.500], ["M9", 157.500, 105.500], ["M9", 157.500, 107.500], ["M9", 157.500, 109.500], ["M9", 157.500, 111.500], ["M9", 157.500, 113.500], ["M9", 157.500, 115.500], ["M9", 157.500, 117.500], ["M9", 157.500, 119.500], ["M9", 167.500, 105.500], ["M9", 167.500, 107.500], ["M9", 167.500, 109.500], ["M9", 167.500, 111.500], ["M9", 167.500, 113.500], ["M9", 167.500, 115.500], ["M9", 167.500, 117.500], ["M9", 167.500, 119.500], ["M9", 207.500, 5.500], ["M9", 207.500, 7.500], ["M9", 207.500, 9.500], ["M9", 207.500, 11.500], ["M9", 207.500, 13.500], ["M9", 207.500, 15.500], ["M9", 207.500, 17.500], ["M9", 207.500, 19.500], ["M9", 217.500, 5.500], ["M9", 217.500, 7.500], ["M9", 217.500, 9.500], ["M9", 217.500, 11.500], ["M9", 217.500, 13.500], ["M9", 217.500, 15.500], ["M9", 217.500, 17.500], ["M9", 217.500, 19.500], ["M9", 207.500, 55.500], ["M9", 207.500, 57.500], ["M9", 207.500, 59.500], ["M9", 207.500, 61.500], ["M9", 207.500, 63.500], ["M9", 207.500, 65.500], ["M9", 207.500, 67.500], ["M9", 207.500, 69.500], ["M9", 217.500, 55.500], ["M9", 217.500, 57.500], ["M9", 217.500, 59.500], ["M9", 217.500, 61.500], ["M9", 217.500, 63.500], ["M9", 217.500, 65.500], ["M9", 217.500, 67.500], ["M9", 217.500, 69.500], ["M9", 207.500, 105.500], ["M9", 207.500, 107.500], ["M9", 207.500, 109.500], ["M9", 207.500, 111.500], ["M9", 207.500, 113.500], ["M9", 207.500, 115.500], ["M9", 207.500, 117.500], ["M9", 207.500, 119.500], ["M9", 217.500, 105.500], ["M9", 217.500, 107.500], ["M9", 217.500, 109.500], ["M9", 217.500, 111.500], ["M9", 217.500, 113.500], ["M9", 217.500, 115.500], ["M9", 217.500, 117.500], ["M9", 217.500, 119.500]]
sources.VSS = [["M9", 32.500, 30.500], ["M9", 32.500, 32.500], ["M9", 32.500, 34.500], ["M9", 32.500, 36.500], ["M9", 32.500, 38.500], ["M9", 32.500, 40.500], ["M9", 32.500, 42.500], ["M9", 32.500, 44.500], ["M9", 42.500, 30.500], ["M9", 42.500, 32.500], ["M9", 42.500, 34.500], ["M9", 42.500, 36.500], ["M9", 42.500, 38.500], ["M9", 42.500, 40.500], ["M9", 42.500, 42.500], ["M9", 42.500, 44.500], ["M9", 32.500, 80.500], ["M9", 32.500, 82.500], ["M9", 32.500, 84.500], ["M9", 32.500, 86.500], ["M9", 32.500, 88.500], ["M9", 32.500, 90.500], ["M9", 32.500, 92.500], ["M9", 32.500, 94.500], ["M9", 42.500, 80.500], ["M9", 42.500, 82.500], ["M9", 42.500, 84.500], ["M9", 42.500, 86.500], ["M9", 42.500, 88.500], ["M9", 42.500, 90.500], ["M9", 42.500, 92.500], ["M9", 42.500, 94.500], ["M9", 32.500, 130.500], ["M9", 32.500, 132.500], ["M9", 32.500, 134.500], ["M9", 32.500, 136.500], ["M9", 32.500, 138.500], ["M9", 32.500, 140.500], ["M9", 32.500, 142.500], ["M9", 32.500, 144.500], ["M9", 42.500, 130.500], ["M9", 42.500, 132.500], ["M9", 42.500, 134.500], ["M9", 42.500, 136.500], ["M9", 42.500, 138.500], ["M9", 42.500, 140.500], ["M9", 42.500, 142.500], ["M9", 42.500, 144.500], ["M9", 32.500, 180.500], ["M9", 32.500, 182.500], ["M9", 32.500, 184.500], ["M9", 32.500, 186.500], ["M9", 32.500, 188.500], ["M9", 32.500, 190.500], ["M9", 32.500, 192.500], ["M9", 32.500, 194.500], ["M9", 42.500, 180.500], ["M9", 42.500, 182.500], ["M9", 42.500, 184.500], ["M9", 42.500, 186.500], ["M9", 42.500, 188.500], ["M9", 42.500, 190.500], ["M9", 42.500, 192.500], ["M9", 42.500, 194.500], ["M9", 32.500, 230.500], ["M9", 32.500, 232.553], ["M9", 32.500, 234.606], ["M9", 32.500, 236.659], ["M9", 32.500, 238.713], ["M9", 32.500, 240.766], ["M9", 32.500, 242.819], ["M9", 42.500, 230.500], ["M9", 42.500, 232.553], ["M9", 42.500, 234.606], ["M9", 42.500, 236.659], ["M9", 42.500, 238.713], ["M9", 42.500, 240.766], ["M9", 42.500, 242.819], ["M9", 82.500, 30.500], ["M9", 82.500, 32.500], ["M9", 82.500, 34.500], ["M9", 82.500, 36.500], ["M9", 82.500, 38.500], ["M9", 82.500, 40.500], ["M9", 82.500, 42.500], ["M9", 82.500, 44.500], ["M9", 92.500, 30.500], ["M9", 92.500, 32.500], ["M9", 92.500, 34.500], ["M9", 92.500, 36.500], ["M9", 92.500, 38.500], ["M9", 92.500, 40.500], ["M9", 92.500, 42.500], ["M9", 92.500, 44.500], ["M9", 82.500, 80.500], ["M9", 82.500, 82.500], ["M9", 82.500, 84.500], ["M9", 82.500, 86.500], ["M9", 82.500, 88.500], ["M9", 82.500, 90.500], ["M9", 82.500, 92.500], ["M9", 82.500, 94.500], ["M9", 92.500, 80.500], ["M9", 92.500, 82.500], ["M9", 92.500, 84.500], ["M9", 92.500, 86.500], ["M9", 92.500, 88.500], ["M9", 92.500, 90.500], ["M9", 92.500, 92.500], ["M9", 92.500, 94.500], ["M9", 82.500, 130.500], ["M9", 82.500, 132.500], ["M9", 82.500, 134.500], ["M9", 82.500, 136.500], ["M9", 82.500, 138.500], ["M9", 82.500, 140.500], ["M9", 82.500, 142.500], ["M9", 82.500, 144.500], ["M9", 92.500, 130.500], ["M9", 92.500, 132.500], ["M9", 92.500, 134.500], ["M9", 92.500, 136.500], ["M9", 92.500, 138.500], ["M9", 92.500, 140.500], ["M9", 92.500, 142.500], ["M9", 92.500, 144.500], ["M9", 82.500, 180.500], ["M9", 82.500, 182.500], ["M9", 82.500, 184.500], ["M9", 82.500, 186.500], ["M9", 82.500, 188.500], ["M9", 82.500, 190.500], ["M9", 82.500, 192.500], ["M9", 82.500, 194.500], ["M9", 92.500, 180.500], ["M9", 92.500, 182.500], ["M9", 92.500, 184.500], ["M9", 92.500, 186.500], ["M9", 92.500, 188.500], ["M9", 92.500, 190.500], ["M9", 92.500, 192.500], ["M9", 92.500, 194.500], ["M9", 82.500, 230.500], ["M9", 82.500, 232.553], ["M9", 82.500, 234.606], ["M9", 82.500, 236.659], ["M9", 82.500, 238.713], ["M9", 82.500, 240.766], ["M9", 82.500, 242.819], ["M9", 92.500, 230.500], ["M9", 92.500, 232.553], ["M9", 92.500, 234.606], ["M9", 92.500, 236.659], ["M9", 92.500, 238.713], ["M9", 92.500, 240.766], ["M9", 92.500, 242.819], ["M9", 132.500, 30.500], ["M9", 132.500, 32.500], ["M9", 132.500, 34.500], ["M9", 132.500, 36.500], ["M9", 132.500, 38.500], ["M9", 132.500, 40.500], ["M9", 132.500, 42.500], ["M9", 132.500, 44.500], ["M9", 142.500, 30.500], ["M9", 142.500, 32.500], ["M9", 142.500, 34.500], ["M9", 142.500, 36.500], ["M9", 142.500, 38.500], ["M9", 142.500, 40.500], ["M9", 142.500, 42.500], ["M9", 142.500, 44.500], ["M9", 132.500, 80.500], ["M9", 132.500, 82.500], ["M9", 132.500, 84.500], ["M9", 132.500, 86.500], ["M9", 132.500, 88.500], ["M9", 132.500, 90.500], ["M9", 132.500, 92.500], ["M9", 132.500, 94.500], ["M9", 142.500, 80.500], ["M9", 142.500, 82.500], ["M9", 142.500, 84.500], ["M9", 142.500, 86.500], ["M9", 142.500, 88.500], ["M9", 142.500, 90.500], ["M9", 142.500, 92.500], ["M9", 142.500, 94.500], ["M9", 182.500, 30.500], ["M9", 182.500, 32.500], ["M9", 182.500, 34.500], ["M9", 182.500, 36.500], ["M9", 182.500, 38.500], ["M9", 182.500, 40.500], ["M9", 182.500, 42.500], ["M9", 182.500, 44.500], ["M9", 192.500, 30.500], ["M9", 192.500, 32.500], ["M9", 192.500, 34.500], ["M9", 192.500, 36.500], ["M9", 192.500, 38.500], ["M9", 192.500, 40.500], ["M9", 192.500, 42.500], ["M9", 192.500, 44.500], ["M9", 182.500, 80.500], ["M9", 182.500, 82.500], ["M9", 182.500, 84.500], ["M9", 182.500, 86.500], ["M9", 182.500, 88.500], ["M9", 182.500, 90.500], ["M9", 182.500, 92.500], ["M9", 182.500, 94.500], ["M9", 192.500, 80.500], ["M9", 192.500, 82.500], ["M9", 192.500, 84.500], ["M9", 192.500, 86.500], ["M9", 192.500, 88.500], ["M9", 192.500, 90.500], ["M9", 192.500, 92.500], ["M9", 192.500, 94.500], ["M9", 232.500, 30.500], ["M9", 232.500, 32.500], ["M9", 232.500, 34.500], ["M9", 232.500, 36.500], ["M9", 232.500, 38.500], ["M9", 232.500, 40.500], ["M9", 232.500, 42.500], ["M9", 232.500, 44.500], ["M9", 242.500, 30.500], ["M9", 242.500, 32.500], ["M9", 242.500, 34.500], ["M9", 242.500, 36.500], ["M9", 242.500, 38.500], ["M9", 242.500, 40.500], ["M9", 242.500, 42.500], ["M9", 242.500, 44.500], ["M9", 232.500, 80.500], ["M9", 232.500, 82.500], ["M9", 232.500, 84.500], ["M9", 232.500, 86.500], ["M9", 232.500, 88.500], ["M9", 232.500, 90.500], ["M9", 232.500, 92.500], ["M9", 232.500, 94.500], ["M9", 242.500, 80.500], ["M9", 242.500, 82.500], ["M9", 242.500, 84.500], ["M9", 242.500, 86.500], ["M9", 242.500, 88.500], ["M9", 242.500, 90.500], ["M9", 242.500, 92.500], ["M9", 242.500, 94.500]]
