# Bump feed of the top for sign-off's drop analysis: 117 bumps of 16 um
# on a 30 um grid. Written by flow/scripts/bump_sources.tcl from the routed
# top (make bumps-rtu_top); do not edit by hand.

[power]
sources.VDD = [
  ["M9", 56.080, 1.112],
  ["M9", 56.080, 3.112],
  ["M9", 56.080, 5.112],
  ["M9", 56.080, 7.112],
  ["M9", 56.080, 9.112],
  ["M9", 56.080, 11.112],
  ["M9", 56.080, 13.112],
  ["M9", 56.080, 15.112],
  ["M9", 116.080, 1.112],
  ["M9", 116.080, 3.112],
  ["M9", 116.080, 5.112],
  ["M9", 116.080, 7.112],
  ["M9", 116.080, 9.112],
  ["M9", 116.080, 11.112],
  ["M9", 116.080, 13.112],
  ["M9", 116.080, 15.112],
  ["M9", 176.080, 1.112],
  ["M9", 176.080, 3.112],
  ["M9", 176.080, 5.112],
  ["M9", 176.080, 7.112],
  ["M9", 176.080, 9.112],
  ["M9", 176.080, 11.112],
  ["M9", 176.080, 13.112],
  ["M9", 176.080, 15.112],
  ["M9", 236.080, 1.112],
  ["M9", 236.080, 3.112],
  ["M9", 236.080, 5.112],
  ["M9", 236.080, 7.112],
  ["M9", 236.080, 9.112],
  ["M9", 236.080, 11.112],
  ["M9", 236.080, 13.112],
  ["M9", 236.080, 15.112],
  ["M9", 296.080, 1.112],
  ["M9", 296.080, 3.112],
  ["M9", 296.080, 5.112],
  ["M9", 296.080, 7.112],
  ["M9", 296.080, 9.112],
  ["M9", 296.080, 11.112],
  ["M9", 296.080, 13.112],
  ["M9", 296.080, 15.112],
  ["M9", 356.080, 1.112],
  ["M9", 356.080, 3.112],
  ["M9", 356.080, 5.112],
  ["M9", 356.080, 7.112],
  ["M9", 356.080, 9.112],
  ["M9", 356.080, 11.112],
  ["M9", 356.080, 13.112],
  ["M9", 356.080, 15.112],
  ["M9", 56.080, 31.112],
  ["M9", 56.080, 33.112],
  ["M9", 56.080, 35.112],
  ["M9", 56.080, 37.112],
  ["M9", 56.080, 39.112],
  ["M9", 56.080, 41.112],
  ["M9", 56.080, 43.112],
  ["M9", 56.080, 45.112],
  ["M9", 116.080, 31.112],
  ["M9", 116.080, 33.112],
  ["M9", 116.080, 35.112],
  ["M9", 116.080, 37.112],
  ["M9", 116.080, 39.112],
  ["M9", 116.080, 41.112],
  ["M9", 116.080, 43.112],
  ["M9", 116.080, 45.112],
  ["M9", 176.080, 31.112],
  ["M9", 176.080, 33.112],
  ["M9", 176.080, 35.112],
  ["M9", 176.080, 37.112],
  ["M9", 176.080, 39.112],
  ["M9", 176.080, 41.112],
  ["M9", 176.080, 43.112],
  ["M9", 176.080, 45.112],
  ["M9", 236.080, 31.112],
  ["M9", 236.080, 33.112],
  ["M9", 236.080, 35.112],
  ["M9", 236.080, 37.112],
  ["M9", 236.080, 39.112],
  ["M9", 236.080, 41.112],
  ["M9", 236.080, 43.112],
  ["M9", 236.080, 45.112],
  ["M9", 296.080, 31.112],
  ["M9", 296.080, 33.112],
  ["M9", 296.080, 35.112],
  ["M9", 296.080, 37.112],
  ["M9", 296.080, 39.112],
  ["M9", 296.080, 41.112],
  ["M9", 296.080, 43.112],
  ["M9", 296.080, 45.112],
  ["M9", 356.080, 31.112],
  ["M9", 356.080, 33.112],
  ["M9", 356.080, 35.112],
  ["M9", 356.080, 37.112],
  ["M9", 356.080, 39.112],
  ["M9", 356.080, 41.112],
  ["M9", 356.080, 43.112],
  ["M9", 356.080, 45.112],
  ["M9", 56.080, 61.112],
  ["M9", 56.080, 63.112],
  ["M9", 56.080, 65.112],
  ["M9", 56.080, 67.112],
  ["M9", 56.080, 69.112],
  ["M9", 56.080, 71.112],
  ["M9", 56.080, 73.112],
  ["M9", 56.080, 75.112],
  ["M9", 116.080, 61.112],
  ["M9", 116.080, 63.112],
  ["M9", 116.080, 65.112],
  ["M9", 116.080, 67.112],
  ["M9", 116.080, 69.112],
  ["M9", 116.080, 71.112],
  ["M9", 116.080, 73.112],
  ["M9", 116.080, 75.112],
  ["M9", 176.080, 61.112],
  ["M9", 176.080, 63.112],
  ["M9", 176.080, 65.112],
  ["M9", 176.080, 67.112],
  ["M9", 176.080, 69.112],
  ["M9", 176.080, 71.112],
  ["M9", 176.080, 73.112],
  ["M9", 176.080, 75.112],
  ["M9", 236.080, 61.112],
  ["M9", 236.080, 63.112],
  ["M9", 236.080, 65.112],
  ["M9", 236.080, 67.112],
  ["M9", 236.080, 69.112],
  ["M9", 236.080, 71.112],
  ["M9", 236.080, 73.112],
  ["M9", 236.080, 75.112],
  ["M9", 296.080, 61.112],
  ["M9", 296.080, 63.112],
  ["M9", 296.080, 65.112],
  ["M9", 296.080, 67.112],
  ["M9", 296.080, 69.112],
  ["M9", 296.080, 71.112],
  ["M9", 296.080, 73.112],
  ["M9", 296.080, 75.112],
  ["M9", 356.080, 61.112],
  ["M9", 356.080, 63.112],
  ["M9", 356.080, 65.112],
  ["M9", 356.080, 67.112],
  ["M9", 356.080, 69.112],
  ["M9", 356.080, 71.112],
  ["M9", 356.080, 73.112],
  ["M9", 356.080, 75.112],
  ["M9", 56.080, 91.112],
  ["M9", 56.080, 93.112],
  ["M9", 56.080, 95.112],
  ["M9", 56.080, 97.112],
  ["M9", 56.080, 99.112],
  ["M9", 56.080, 101.112],
  ["M9", 56.080, 103.112],
  ["M9", 56.080, 105.112],
  ["M9", 116.080, 91.112],
  ["M9", 116.080, 93.112],
  ["M9", 116.080, 95.112],
  ["M9", 116.080, 97.112],
  ["M9", 116.080, 99.112],
  ["M9", 116.080, 101.112],
  ["M9", 116.080, 103.112],
  ["M9", 116.080, 105.112],
  ["M9", 176.080, 91.112],
  ["M9", 176.080, 93.112],
  ["M9", 176.080, 95.112],
  ["M9", 176.080, 97.112],
  ["M9", 176.080, 99.112],
  ["M9", 176.080, 101.112],
  ["M9", 176.080, 103.112],
  ["M9", 176.080, 105.112],
  ["M9", 236.080, 91.112],
  ["M9", 236.080, 93.112],
  ["M9", 236.080, 95.112],
  ["M9", 236.080, 97.112],
  ["M9", 236.080, 99.112],
  ["M9", 236.080, 101.112],
  ["M9", 236.080, 103.112],
  ["M9", 236.080, 105.112],
  ["M9", 296.080, 91.112],
  ["M9", 296.080, 93.112],
  ["M9", 296.080, 95.112],
  ["M9", 296.080, 97.112],
  ["M9", 296.080, 99.112],
  ["M9", 296.080, 101.112],
  ["M9", 296.080, 103.112],
  ["M9", 296.080, 105.112],
  ["M9", 356.080, 91.112],
  ["M9", 356.080, 93.112],
  ["M9", 356.080, 95.112],
  ["M9", 356.080, 97.112],
  ["M9", 356.080, 99.112],
  ["M9", 356.080, 101.112],
  ["M9", 356.080, 103.112],
  ["M9", 356.080, 105.112],
  ["M9", 56.080, 121.112],
  ["M9", 56.080, 123.112],
  ["M9", 56.080, 125.112],
  ["M9", 56.080, 127.112],
  ["M9", 56.080, 129.112],
  ["M9", 56.080, 131.112],
  ["M9", 56.080, 133.112],
  ["M9", 56.080, 135.112],
  ["M9", 116.080, 121.112],
  ["M9", 116.080, 123.112],
  ["M9", 116.080, 125.112],
  ["M9", 116.080, 127.112],
  ["M9", 116.080, 129.112],
  ["M9", 116.080, 131.112],
  ["M9", 116.080, 133.112],
  ["M9", 116.080, 135.112],
  ["M9", 176.080, 121.112],
  ["M9", 176.080, 123.112],
  ["M9", 176.080, 125.112],
  ["M9", 176.080, 127.112],
  ["M9", 176.080, 129.112],
  ["M9", 176.080, 131.112],
  ["M9", 176.080, 133.112],
  ["M9", 176.080, 135.112],
  ["M9", 236.080, 121.112],
  ["M9", 236.080, 123.112],
  ["M9", 236.080, 125.112],
  ["M9", 236.080, 127.112],
  ["M9", 236.080, 129.112],
  ["M9", 236.080, 131.112],
  ["M9", 236.080, 133.112],
  ["M9", 236.080, 135.112],
  ["M9", 296.080, 121.112],
  ["M9", 296.080, 123.112],
  ["M9", 296.080, 125.112],
  ["M9", 296.080, 127.112],
  ["M9", 296.080, 129.112],
  ["M9", 296.080, 131.112],
  ["M9", 296.080, 133.112],
  ["M9", 296.080, 135.112],
  ["M9", 356.080, 121.112],
  ["M9", 356.080, 123.112],
  ["M9", 356.080, 125.112],
  ["M9", 356.080, 127.112],
  ["M9", 356.080, 129.112],
  ["M9", 356.080, 131.112],
  ["M9", 356.080, 133.112],
  ["M9", 356.080, 135.112],
  ["M9", 56.080, 151.112],
  ["M9", 56.080, 153.112],
  ["M9", 56.080, 155.112],
  ["M9", 56.080, 157.112],
  ["M9", 56.080, 159.112],
  ["M9", 56.080, 161.112],
  ["M9", 56.080, 163.112],
  ["M9", 56.080, 165.112],
  ["M9", 116.080, 151.112],
  ["M9", 116.080, 153.112],
  ["M9", 116.080, 155.112],
  ["M9", 116.080, 157.112],
  ["M9", 116.080, 159.112],
  ["M9", 116.080, 161.112],
  ["M9", 116.080, 163.112],
  ["M9", 116.080, 165.112],
  ["M9", 176.080, 151.112],
  ["M9", 176.080, 153.112],
  ["M9", 176.080, 155.112],
  ["M9", 176.080, 157.112],
  ["M9", 176.080, 159.112],
  ["M9", 176.080, 161.112],
  ["M9", 176.080, 163.112],
  ["M9", 176.080, 165.112],
  ["M9", 236.080, 151.112],
  ["M9", 236.080, 153.112],
  ["M9", 236.080, 155.112],
  ["M9", 236.080, 157.112],
  ["M9", 236.080, 159.112],
  ["M9", 236.080, 161.112],
  ["M9", 236.080, 163.112],
  ["M9", 236.080, 165.112],
  ["M9", 296.080, 151.112],
  ["M9", 296.080, 153.112],
  ["M9", 296.080, 155.112],
  ["M9", 296.080, 157.112],
  ["M9", 296.080, 159.112],
  ["M9", 296.080, 161.112],
  ["M9", 296.080, 163.112],
  ["M9", 296.080, 165.112],
  ["M9", 356.080, 151.112],
  ["M9", 356.080, 153.112],
  ["M9", 356.080, 155.112],
  ["M9", 356.080, 157.112],
  ["M9", 356.080, 159.112],
  ["M9", 356.080, 161.112],
  ["M9", 356.080, 163.112],
  ["M9", 356.080, 165.112],
  ["M9", 56.080, 181.112],
  ["M9", 56.080, 183.112],
  ["M9", 56.080, 185.112],
  ["M9", 56.080, 187.112],
  ["M9", 56.080, 189.112],
  ["M9", 56.080, 191.112],
  ["M9", 56.080, 193.112],
  ["M9", 56.080, 195.112],
  ["M9", 116.080, 181.112],
  ["M9", 116.080, 183.112],
  ["M9", 116.080, 185.112],
  ["M9", 116.080, 187.112],
  ["M9", 116.080, 189.112],
  ["M9", 116.080, 191.112],
  ["M9", 116.080, 193.112],
  ["M9", 116.080, 195.112],
  ["M9", 176.080, 181.112],
  ["M9", 176.080, 183.112],
  ["M9", 176.080, 185.112],
  ["M9", 176.080, 187.112],
  ["M9", 176.080, 189.112],
  ["M9", 176.080, 191.112],
  ["M9", 176.080, 193.112],
  ["M9", 176.080, 195.112],
  ["M9", 236.080, 181.112],
  ["M9", 236.080, 183.112],
  ["M9", 236.080, 185.112],
  ["M9", 236.080, 187.112],
  ["M9", 236.080, 189.112],
  ["M9", 236.080, 191.112],
  ["M9", 236.080, 193.112],
  ["M9", 236.080, 195.112],
  ["M9", 296.080, 181.112],
  ["M9", 296.080, 183.112],
  ["M9", 296.080, 185.112],
  ["M9", 296.080, 187.112],
  ["M9", 296.080, 189.112],
  ["M9", 296.080, 191.112],
  ["M9", 296.080, 193.112],
  ["M9", 296.080, 195.112],
  ["M9", 356.080, 181.112],
  ["M9", 356.080, 183.112],
  ["M9", 356.080, 185.112],
  ["M9", 356.080, 187.112],
  ["M9", 356.080, 189.112],
  ["M9", 356.080, 191.112],
  ["M9", 356.080, 193.112],
  ["M9", 356.080, 195.112],
  ["M9", 56.080, 211.112],
  ["M9", 56.080, 213.112],
  ["M9", 56.080, 215.112],
  ["M9", 56.080, 217.112],
  ["M9", 56.080, 219.112],
  ["M9", 56.080, 221.112],
  ["M9", 56.080, 223.112],
  ["M9", 56.080, 225.112],
  ["M9", 116.080, 211.112],
  ["M9", 116.080, 213.112],
  ["M9", 116.080, 215.112],
  ["M9", 116.080, 217.112],
  ["M9", 116.080, 219.112],
  ["M9", 116.080, 221.112],
  ["M9", 116.080, 223.112],
  ["M9", 116.080, 225.112],
  ["M9", 176.080, 211.112],
  ["M9", 176.080, 213.112],
  ["M9", 176.080, 215.112],
  ["M9", 176.080, 217.112],
  ["M9", 176.080, 219.112],
  ["M9", 176.080, 221.112],
  ["M9", 176.080, 223.112],
  ["M9", 176.080, 225.112],
  ["M9", 236.080, 211.112],
  ["M9", 236.080, 213.112],
  ["M9", 236.080, 215.112],
  ["M9", 236.080, 217.112],
  ["M9", 236.080, 219.112],
  ["M9", 236.080, 221.112],
  ["M9", 236.080, 223.112],
  ["M9", 236.080, 225.112],
  ["M9", 296.080, 211.112],
  ["M9", 296.080, 213.112],
  ["M9", 296.080, 215.112],
  ["M9", 296.080, 217.112],
  ["M9", 296.080, 219.112],
  ["M9", 296.080, 221.112],
  ["M9", 296.080, 223.112],
  ["M9", 296.080, 225.112],
  ["M9", 356.080, 211.112],
  ["M9", 356.080, 213.112],
  ["M9", 356.080, 215.112],
  ["M9", 356.080, 217.112],
  ["M9", 356.080, 219.112],
  ["M9", 356.080, 221.112],
  ["M9", 356.080, 223.112],
  ["M9", 356.080, 225.112],
  ["M9", 56.080, 241.112],
  ["M9", 56.080, 243.112],
  ["M9", 56.080, 245.112],
  ["M9", 56.080, 247.112],
  ["M9", 56.080, 249.112],
  ["M9", 56.080, 251.112],
  ["M9", 56.080, 253.112],
  ["M9", 116.080, 241.112],
  ["M9", 116.080, 243.112],
  ["M9", 116.080, 245.112],
  ["M9", 116.080, 247.112],
  ["M9", 116.080, 249.112],
  ["M9", 116.080, 251.112],
  ["M9", 116.080, 253.112],
  ["M9", 176.080, 241.112],
  ["M9", 176.080, 243.112],
  ["M9", 176.080, 245.112],
  ["M9", 176.080, 247.112],
  ["M9", 176.080, 249.112],
  ["M9", 176.080, 251.112],
  ["M9", 176.080, 253.112],
  ["M9", 236.080, 241.112],
  ["M9", 236.080, 243.112],
  ["M9", 236.080, 245.112],
  ["M9", 236.080, 247.112],
  ["M9", 236.080, 249.112],
  ["M9", 236.080, 251.112],
  ["M9", 236.080, 253.112],
  ["M9", 296.080, 241.112],
  ["M9", 296.080, 243.112],
  ["M9", 296.080, 245.112],
  ["M9", 296.080, 247.112],
  ["M9", 296.080, 249.112],
  ["M9", 296.080, 251.112],
  ["M9", 296.080, 253.112],
  ["M9", 356.080, 241.112],
  ["M9", 356.080, 243.112],
  ["M9", 356.080, 245.112],
  ["M9", 356.080, 247.112],
  ["M9", 356.080, 249.112],
  ["M9", 356.080, 251.112],
  ["M9", 356.080, 253.112],
]
sources.VSS = [
  ["M9", 26.080, 1.112],
  ["M9", 26.080, 3.112],
  ["M9", 26.080, 5.112],
  ["M9", 26.080, 7.112],
  ["M9", 26.080, 9.112],
  ["M9", 26.080, 11.112],
  ["M9", 26.080, 13.112],
  ["M9", 26.080, 15.112],
  ["M9", 86.080, 1.112],
  ["M9", 86.080, 3.112],
  ["M9", 86.080, 5.112],
  ["M9", 86.080, 7.112],
  ["M9", 86.080, 9.112],
  ["M9", 86.080, 11.112],
  ["M9", 86.080, 13.112],
  ["M9", 86.080, 15.112],
  ["M9", 146.080, 1.112],
  ["M9", 146.080, 3.112],
  ["M9", 146.080, 5.112],
  ["M9", 146.080, 7.112],
  ["M9", 146.080, 9.112],
  ["M9", 146.080, 11.112],
  ["M9", 146.080, 13.112],
  ["M9", 146.080, 15.112],
  ["M9", 206.080, 1.112],
  ["M9", 206.080, 3.112],
  ["M9", 206.080, 5.112],
  ["M9", 206.080, 7.112],
  ["M9", 206.080, 9.112],
  ["M9", 206.080, 11.112],
  ["M9", 206.080, 13.112],
  ["M9", 206.080, 15.112],
  ["M9", 266.080, 1.112],
  ["M9", 266.080, 3.112],
  ["M9", 266.080, 5.112],
  ["M9", 266.080, 7.112],
  ["M9", 266.080, 9.112],
  ["M9", 266.080, 11.112],
  ["M9", 266.080, 13.112],
  ["M9", 266.080, 15.112],
  ["M9", 326.080, 1.112],
  ["M9", 326.080, 3.112],
  ["M9", 326.080, 5.112],
  ["M9", 326.080, 7.112],
  ["M9", 326.080, 9.112],
  ["M9", 326.080, 11.112],
  ["M9", 326.080, 13.112],
  ["M9", 326.080, 15.112],
  ["M9", 386.080, 1.112],
  ["M9", 386.080, 3.112],
  ["M9", 386.080, 5.112],
  ["M9", 386.080, 7.112],
  ["M9", 386.080, 9.112],
  ["M9", 386.080, 11.112],
  ["M9", 386.080, 13.112],
  ["M9", 386.080, 15.112],
  ["M9", 26.080, 31.112],
  ["M9", 26.080, 33.112],
  ["M9", 26.080, 35.112],
  ["M9", 26.080, 37.112],
  ["M9", 26.080, 39.112],
  ["M9", 26.080, 41.112],
  ["M9", 26.080, 43.112],
  ["M9", 26.080, 45.112],
  ["M9", 86.080, 31.112],
  ["M9", 86.080, 33.112],
  ["M9", 86.080, 35.112],
  ["M9", 86.080, 37.112],
  ["M9", 86.080, 39.112],
  ["M9", 86.080, 41.112],
  ["M9", 86.080, 43.112],
  ["M9", 86.080, 45.112],
  ["M9", 146.080, 31.112],
  ["M9", 146.080, 33.112],
  ["M9", 146.080, 35.112],
  ["M9", 146.080, 37.112],
  ["M9", 146.080, 39.112],
  ["M9", 146.080, 41.112],
  ["M9", 146.080, 43.112],
  ["M9", 146.080, 45.112],
  ["M9", 206.080, 31.112],
  ["M9", 206.080, 33.112],
  ["M9", 206.080, 35.112],
  ["M9", 206.080, 37.112],
  ["M9", 206.080, 39.112],
  ["M9", 206.080, 41.112],
  ["M9", 206.080, 43.112],
  ["M9", 206.080, 45.112],
  ["M9", 266.080, 31.112],
  ["M9", 266.080, 33.112],
  ["M9", 266.080, 35.112],
  ["M9", 266.080, 37.112],
  ["M9", 266.080, 39.112],
  ["M9", 266.080, 41.112],
  ["M9", 266.080, 43.112],
  ["M9", 266.080, 45.112],
  ["M9", 326.080, 31.112],
  ["M9", 326.080, 33.112],
  ["M9", 326.080, 35.112],
  ["M9", 326.080, 37.112],
  ["M9", 326.080, 39.112],
  ["M9", 326.080, 41.112],
  ["M9", 326.080, 43.112],
  ["M9", 326.080, 45.112],
  ["M9", 386.080, 31.112],
  ["M9", 386.080, 33.112],
  ["M9", 386.080, 35.112],
  ["M9", 386.080, 37.112],
  ["M9", 386.080, 39.112],
  ["M9", 386.080, 41.112],
  ["M9", 386.080, 43.112],
  ["M9", 386.080, 45.112],
  ["M9", 26.080, 61.112],
  ["M9", 26.080, 63.112],
  ["M9", 26.080, 65.112],
  ["M9", 26.080, 67.112],
  ["M9", 26.080, 69.112],
  ["M9", 26.080, 71.112],
  ["M9", 26.080, 73.112],
  ["M9", 26.080, 75.112],
  ["M9", 86.080, 61.112],
  ["M9", 86.080, 63.112],
  ["M9", 86.080, 65.112],
  ["M9", 86.080, 67.112],
  ["M9", 86.080, 69.112],
  ["M9", 86.080, 71.112],
  ["M9", 86.080, 73.112],
  ["M9", 86.080, 75.112],
  ["M9", 146.080, 61.112],
  ["M9", 146.080, 63.112],
  ["M9", 146.080, 65.112],
  ["M9", 146.080, 67.112],
  ["M9", 146.080, 69.112],
  ["M9", 146.080, 71.112],
  ["M9", 146.080, 73.112],
  ["M9", 146.080, 75.112],
  ["M9", 206.080, 61.112],
  ["M9", 206.080, 63.112],
  ["M9", 206.080, 65.112],
  ["M9", 206.080, 67.112],
  ["M9", 206.080, 69.112],
  ["M9", 206.080, 71.112],
  ["M9", 206.080, 73.112],
  ["M9", 206.080, 75.112],
  ["M9", 266.080, 61.112],
  ["M9", 266.080, 63.112],
  ["M9", 266.080, 65.112],
  ["M9", 266.080, 67.112],
  ["M9", 266.080, 69.112],
  ["M9", 266.080, 71.112],
  ["M9", 266.080, 73.112],
  ["M9", 266.080, 75.112],
  ["M9", 326.080, 61.112],
  ["M9", 326.080, 63.112],
  ["M9", 326.080, 65.112],
  ["M9", 326.080, 67.112],
  ["M9", 326.080, 69.112],
  ["M9", 326.080, 71.112],
  ["M9", 326.080, 73.112],
  ["M9", 326.080, 75.112],
  ["M9", 386.080, 61.112],
  ["M9", 386.080, 63.112],
  ["M9", 386.080, 65.112],
  ["M9", 386.080, 67.112],
  ["M9", 386.080, 69.112],
  ["M9", 386.080, 71.112],
  ["M9", 386.080, 73.112],
  ["M9", 386.080, 75.112],
  ["M9", 26.080, 91.112],
  ["M9", 26.080, 93.112],
  ["M9", 26.080, 95.112],
  ["M9", 26.080, 97.112],
  ["M9", 26.080, 99.112],
  ["M9", 26.080, 101.112],
  ["M9", 26.080, 103.112],
  ["M9", 26.080, 105.112],
  ["M9", 86.080, 91.112],
  ["M9", 86.080, 93.112],
  ["M9", 86.080, 95.112],
  ["M9", 86.080, 97.112],
  ["M9", 86.080, 99.112],
  ["M9", 86.080, 101.112],
  ["M9", 86.080, 103.112],
  ["M9", 86.080, 105.112],
  ["M9", 146.080, 91.112],
  ["M9", 146.080, 93.112],
  ["M9", 146.080, 95.112],
  ["M9", 146.080, 97.112],
  ["M9", 146.080, 99.112],
  ["M9", 146.080, 101.112],
  ["M9", 146.080, 103.112],
  ["M9", 146.080, 105.112],
  ["M9", 206.080, 91.112],
  ["M9", 206.080, 93.112],
  ["M9", 206.080, 95.112],
  ["M9", 206.080, 97.112],
  ["M9", 206.080, 99.112],
  ["M9", 206.080, 101.112],
  ["M9", 206.080, 103.112],
  ["M9", 206.080, 105.112],
  ["M9", 266.080, 91.112],
  ["M9", 266.080, 93.112],
  ["M9", 266.080, 95.112],
  ["M9", 266.080, 97.112],
  ["M9", 266.080, 99.112],
  ["M9", 266.080, 101.112],
  ["M9", 266.080, 103.112],
  ["M9", 266.080, 105.112],
  ["M9", 326.080, 91.112],
  ["M9", 326.080, 93.112],
  ["M9", 326.080, 95.112],
  ["M9", 326.080, 97.112],
  ["M9", 326.080, 99.112],
  ["M9", 326.080, 101.112],
  ["M9", 326.080, 103.112],
  ["M9", 326.080, 105.112],
  ["M9", 386.080, 91.112],
  ["M9", 386.080, 93.112],
  ["M9", 386.080, 95.112],
  ["M9", 386.080, 97.112],
  ["M9", 386.080, 99.112],
  ["M9", 386.080, 101.112],
  ["M9", 386.080, 103.112],
  ["M9", 386.080, 105.112],
  ["M9", 26.080, 121.112],
  ["M9", 26.080, 123.112],
  ["M9", 26.080, 125.112],
  ["M9", 26.080, 127.112],
  ["M9", 26.080, 129.112],
  ["M9", 26.080, 131.112],
  ["M9", 26.080, 133.112],
  ["M9", 26.080, 135.112],
  ["M9", 86.080, 121.112],
  ["M9", 86.080, 123.112],
  ["M9", 86.080, 125.112],
  ["M9", 86.080, 127.112],
  ["M9", 86.080, 129.112],
  ["M9", 86.080, 131.112],
  ["M9", 86.080, 133.112],
  ["M9", 86.080, 135.112],
  ["M9", 146.080, 121.112],
  ["M9", 146.080, 123.112],
  ["M9", 146.080, 125.112],
  ["M9", 146.080, 127.112],
  ["M9", 146.080, 129.112],
  ["M9", 146.080, 131.112],
  ["M9", 146.080, 133.112],
  ["M9", 146.080, 135.112],
  ["M9", 206.080, 121.112],
  ["M9", 206.080, 123.112],
  ["M9", 206.080, 125.112],
  ["M9", 206.080, 127.112],
  ["M9", 206.080, 129.112],
  ["M9", 206.080, 131.112],
  ["M9", 206.080, 133.112],
  ["M9", 206.080, 135.112],
  ["M9", 266.080, 121.112],
  ["M9", 266.080, 123.112],
  ["M9", 266.080, 125.112],
  ["M9", 266.080, 127.112],
  ["M9", 266.080, 129.112],
  ["M9", 266.080, 131.112],
  ["M9", 266.080, 133.112],
  ["M9", 266.080, 135.112],
  ["M9", 326.080, 121.112],
  ["M9", 326.080, 123.112],
  ["M9", 326.080, 125.112],
  ["M9", 326.080, 127.112],
  ["M9", 326.080, 129.112],
  ["M9", 326.080, 131.112],
  ["M9", 326.080, 133.112],
  ["M9", 326.080, 135.112],
  ["M9", 386.080, 121.112],
  ["M9", 386.080, 123.112],
  ["M9", 386.080, 125.112],
  ["M9", 386.080, 127.112],
  ["M9", 386.080, 129.112],
  ["M9", 386.080, 131.112],
  ["M9", 386.080, 133.112],
  ["M9", 386.080, 135.112],
  ["M9", 26.080, 151.112],
  ["M9", 26.080, 153.112],
  ["M9", 26.080, 155.112],
  ["M9", 26.080, 157.112],
  ["M9", 26.080, 159.112],
  ["M9", 26.080, 161.112],
  ["M9", 26.080, 163.112],
  ["M9", 26.080, 165.112],
  ["M9", 86.080, 151.112],
  ["M9", 86.080, 153.112],
  ["M9", 86.080, 155.112],
  ["M9", 86.080, 157.112],
  ["M9", 86.080, 159.112],
  ["M9", 86.080, 161.112],
  ["M9", 86.080, 163.112],
  ["M9", 86.080, 165.112],
  ["M9", 146.080, 151.112],
  ["M9", 146.080, 153.112],
  ["M9", 146.080, 155.112],
  ["M9", 146.080, 157.112],
  ["M9", 146.080, 159.112],
  ["M9", 146.080, 161.112],
  ["M9", 146.080, 163.112],
  ["M9", 146.080, 165.112],
  ["M9", 206.080, 151.112],
  ["M9", 206.080, 153.112],
  ["M9", 206.080, 155.112],
  ["M9", 206.080, 157.112],
  ["M9", 206.080, 159.112],
  ["M9", 206.080, 161.112],
  ["M9", 206.080, 163.112],
  ["M9", 206.080, 165.112],
  ["M9", 266.080, 151.112],
  ["M9", 266.080, 153.112],
  ["M9", 266.080, 155.112],
  ["M9", 266.080, 157.112],
  ["M9", 266.080, 159.112],
  ["M9", 266.080, 161.112],
  ["M9", 266.080, 163.112],
  ["M9", 266.080, 165.112],
  ["M9", 326.080, 151.112],
  ["M9", 326.080, 153.112],
  ["M9", 326.080, 155.112],
  ["M9", 326.080, 157.112],
  ["M9", 326.080, 159.112],
  ["M9", 326.080, 161.112],
  ["M9", 326.080, 163.112],
  ["M9", 326.080, 165.112],
  ["M9", 386.080, 151.112],
  ["M9", 386.080, 153.112],
  ["M9", 386.080, 155.112],
  ["M9", 386.080, 157.112],
  ["M9", 386.080, 159.112],
  ["M9", 386.080, 161.112],
  ["M9", 386.080, 163.112],
  ["M9", 386.080, 165.112],
  ["M9", 26.080, 181.112],
  ["M9", 26.080, 183.112],
  ["M9", 26.080, 185.112],
  ["M9", 26.080, 187.112],
  ["M9", 26.080, 189.112],
  ["M9", 26.080, 191.112],
  ["M9", 26.080, 193.112],
  ["M9", 26.080, 195.112],
  ["M9", 86.080, 181.112],
  ["M9", 86.080, 183.112],
  ["M9", 86.080, 185.112],
  ["M9", 86.080, 187.112],
  ["M9", 86.080, 189.112],
  ["M9", 86.080, 191.112],
  ["M9", 86.080, 193.112],
  ["M9", 86.080, 195.112],
  ["M9", 146.080, 181.112],
  ["M9", 146.080, 183.112],
  ["M9", 146.080, 185.112],
  ["M9", 146.080, 187.112],
  ["M9", 146.080, 189.112],
  ["M9", 146.080, 191.112],
  ["M9", 146.080, 193.112],
  ["M9", 146.080, 195.112],
  ["M9", 206.080, 181.112],
  ["M9", 206.080, 183.112],
  ["M9", 206.080, 185.112],
  ["M9", 206.080, 187.112],
  ["M9", 206.080, 189.112],
  ["M9", 206.080, 191.112],
  ["M9", 206.080, 193.112],
  ["M9", 206.080, 195.112],
  ["M9", 266.080, 181.112],
  ["M9", 266.080, 183.112],
  ["M9", 266.080, 185.112],
  ["M9", 266.080, 187.112],
  ["M9", 266.080, 189.112],
  ["M9", 266.080, 191.112],
  ["M9", 266.080, 193.112],
  ["M9", 266.080, 195.112],
  ["M9", 326.080, 181.112],
  ["M9", 326.080, 183.112],
  ["M9", 326.080, 185.112],
  ["M9", 326.080, 187.112],
  ["M9", 326.080, 189.112],
  ["M9", 326.080, 191.112],
  ["M9", 326.080, 193.112],
  ["M9", 326.080, 195.112],
  ["M9", 386.080, 181.112],
  ["M9", 386.080, 183.112],
  ["M9", 386.080, 185.112],
  ["M9", 386.080, 187.112],
  ["M9", 386.080, 189.112],
  ["M9", 386.080, 191.112],
  ["M9", 386.080, 193.112],
  ["M9", 386.080, 195.112],
  ["M9", 26.080, 211.112],
  ["M9", 26.080, 213.112],
  ["M9", 26.080, 215.112],
  ["M9", 26.080, 217.112],
  ["M9", 26.080, 219.112],
  ["M9", 26.080, 221.112],
  ["M9", 26.080, 223.112],
  ["M9", 26.080, 225.112],
  ["M9", 86.080, 211.112],
  ["M9", 86.080, 213.112],
  ["M9", 86.080, 215.112],
  ["M9", 86.080, 217.112],
  ["M9", 86.080, 219.112],
  ["M9", 86.080, 221.112],
  ["M9", 86.080, 223.112],
  ["M9", 86.080, 225.112],
  ["M9", 146.080, 211.112],
  ["M9", 146.080, 213.112],
  ["M9", 146.080, 215.112],
  ["M9", 146.080, 217.112],
  ["M9", 146.080, 219.112],
  ["M9", 146.080, 221.112],
  ["M9", 146.080, 223.112],
  ["M9", 146.080, 225.112],
  ["M9", 206.080, 211.112],
  ["M9", 206.080, 213.112],
  ["M9", 206.080, 215.112],
  ["M9", 206.080, 217.112],
  ["M9", 206.080, 219.112],
  ["M9", 206.080, 221.112],
  ["M9", 206.080, 223.112],
  ["M9", 206.080, 225.112],
  ["M9", 266.080, 211.112],
  ["M9", 266.080, 213.112],
  ["M9", 266.080, 215.112],
  ["M9", 266.080, 217.112],
  ["M9", 266.080, 219.112],
  ["M9", 266.080, 221.112],
  ["M9", 266.080, 223.112],
  ["M9", 266.080, 225.112],
  ["M9", 326.080, 211.112],
  ["M9", 326.080, 213.112],
  ["M9", 326.080, 215.112],
  ["M9", 326.080, 217.112],
  ["M9", 326.080, 219.112],
  ["M9", 326.080, 221.112],
  ["M9", 326.080, 223.112],
  ["M9", 326.080, 225.112],
  ["M9", 386.080, 211.112],
  ["M9", 386.080, 213.112],
  ["M9", 386.080, 215.112],
  ["M9", 386.080, 217.112],
  ["M9", 386.080, 219.112],
  ["M9", 386.080, 221.112],
  ["M9", 386.080, 223.112],
  ["M9", 386.080, 225.112],
  ["M9", 26.080, 241.112],
  ["M9", 26.080, 243.112],
  ["M9", 26.080, 245.112],
  ["M9", 26.080, 247.112],
  ["M9", 26.080, 249.112],
  ["M9", 26.080, 251.112],
  ["M9", 26.080, 253.112],
  ["M9", 86.080, 241.112],
  ["M9", 86.080, 243.112],
  ["M9", 86.080, 245.112],
  ["M9", 86.080, 247.112],
  ["M9", 86.080, 249.112],
  ["M9", 86.080, 251.112],
  ["M9", 86.080, 253.112],
  ["M9", 146.080, 241.112],
  ["M9", 146.080, 243.112],
  ["M9", 146.080, 245.112],
  ["M9", 146.080, 247.112],
  ["M9", 146.080, 249.112],
  ["M9", 146.080, 251.112],
  ["M9", 146.080, 253.112],
  ["M9", 206.080, 241.112],
  ["M9", 206.080, 243.112],
  ["M9", 206.080, 245.112],
  ["M9", 206.080, 247.112],
  ["M9", 206.080, 249.112],
  ["M9", 206.080, 251.112],
  ["M9", 206.080, 253.112],
  ["M9", 266.080, 241.112],
  ["M9", 266.080, 243.112],
  ["M9", 266.080, 245.112],
  ["M9", 266.080, 247.112],
  ["M9", 266.080, 249.112],
  ["M9", 266.080, 251.112],
  ["M9", 266.080, 253.112],
  ["M9", 326.080, 241.112],
  ["M9", 326.080, 243.112],
  ["M9", 326.080, 245.112],
  ["M9", 326.080, 247.112],
  ["M9", 326.080, 249.112],
  ["M9", 326.080, 251.112],
  ["M9", 326.080, 253.112],
  ["M9", 386.080, 241.112],
  ["M9", 386.080, 243.112],
  ["M9", 386.080, 245.112],
  ["M9", 386.080, 247.112],
  ["M9", 386.080, 249.112],
  ["M9", 386.080, 251.112],
  ["M9", 386.080, 253.112],
]
