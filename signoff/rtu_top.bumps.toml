# Bump feed of the top for sign-off's drop analysis: 99 bumps of 16 um
# on a 30 um grid. Written by flow/scripts/bump_sources.tcl from the routed
# top (make bumps-rtu_top); do not edit by hand.

[power]
sources.VDD = [
  ["M9", 21.080, 1.112],
  ["M9", 21.080, 3.112],
  ["M9", 21.080, 5.112],
  ["M9", 21.080, 7.112],
  ["M9", 21.080, 9.112],
  ["M9", 21.080, 11.112],
  ["M9", 21.080, 13.112],
  ["M9", 21.080, 15.112],
  ["M9", 91.080, 1.112],
  ["M9", 91.080, 3.112],
  ["M9", 91.080, 5.112],
  ["M9", 91.080, 7.112],
  ["M9", 91.080, 9.112],
  ["M9", 91.080, 11.112],
  ["M9", 91.080, 13.112],
  ["M9", 91.080, 15.112],
  ["M9", 161.080, 1.112],
  ["M9", 161.080, 3.112],
  ["M9", 161.080, 5.112],
  ["M9", 161.080, 7.112],
  ["M9", 161.080, 9.112],
  ["M9", 161.080, 11.112],
  ["M9", 161.080, 13.112],
  ["M9", 161.080, 15.112],
  ["M9", 231.080, 1.112],
  ["M9", 231.080, 3.112],
  ["M9", 231.080, 5.112],
  ["M9", 231.080, 7.112],
  ["M9", 231.080, 9.112],
  ["M9", 231.080, 11.112],
  ["M9", 231.080, 13.112],
  ["M9", 231.080, 15.112],
  ["M9", 301.080, 1.112],
  ["M9", 301.080, 3.112],
  ["M9", 301.080, 5.112],
  ["M9", 301.080, 7.112],
  ["M9", 301.080, 9.112],
  ["M9", 301.080, 11.112],
  ["M9", 301.080, 13.112],
  ["M9", 301.080, 15.112],
  ["M9", 371.080, 1.112],
  ["M9", 371.080, 3.112],
  ["M9", 371.080, 5.112],
  ["M9", 371.080, 7.112],
  ["M9", 371.080, 9.112],
  ["M9", 371.080, 11.112],
  ["M9", 371.080, 13.112],
  ["M9", 371.080, 15.112],
  ["M9", 21.080, 31.112],
  ["M9", 21.080, 33.112],
  ["M9", 21.080, 35.112],
  ["M9", 21.080, 37.112],
  ["M9", 21.080, 39.112],
  ["M9", 21.080, 41.112],
  ["M9", 21.080, 43.112],
  ["M9", 21.080, 45.112],
  ["M9", 91.080, 31.112],
  ["M9", 91.080, 33.112],
  ["M9", 91.080, 35.112],
  ["M9", 91.080, 37.112],
  ["M9", 91.080, 39.112],
  ["M9", 91.080, 41.112],
  ["M9", 91.080, 43.112],
  ["M9", 91.080, 45.112],
  ["M9", 161.080, 31.112],
  ["M9", 161.080, 33.112],
  ["M9", 161.080, 35.112],
  ["M9", 161.080, 37.112],
  ["M9", 161.080, 39.112],
  ["M9", 161.080, 41.112],
  ["M9", 161.080, 43.112],
  ["M9", 161.080, 45.112],
  ["M9", 231.080, 31.112],
  ["M9", 231.080, 33.112],
  ["M9", 231.080, 35.112],
  ["M9", 231.080, 37.112],
  ["M9", 231.080, 39.112],
  ["M9", 231.080, 41.112],
  ["M9", 231.080, 43.112],
  ["M9", 231.080, 45.112],
  ["M9", 301.080, 31.112],
  ["M9", 301.080, 33.112],
  ["M9", 301.080, 35.112],
  ["M9", 301.080, 37.112],
  ["M9", 301.080, 39.112],
  ["M9", 301.080, 41.112],
  ["M9", 301.080, 43.112],
  ["M9", 301.080, 45.112],
  ["M9", 371.080, 31.112],
  ["M9", 371.080, 33.112],
  ["M9", 371.080, 35.112],
  ["M9", 371.080, 37.112],
  ["M9", 371.080, 39.112],
  ["M9", 371.080, 41.112],
  ["M9", 371.080, 43.112],
  ["M9", 371.080, 45.112],
  ["M9", 21.080, 61.112],
  ["M9", 21.080, 63.112],
  ["M9", 21.080, 65.112],
  ["M9", 21.080, 67.112],
  ["M9", 21.080, 69.112],
  ["M9", 21.080, 71.112],
  ["M9", 21.080, 73.112],
  ["M9", 21.080, 75.112],
  ["M9", 91.080, 61.112],
  ["M9", 91.080, 63.112],
  ["M9", 91.080, 65.112],
  ["M9", 91.080, 67.112],
  ["M9", 91.080, 69.112],
  ["M9", 91.080, 71.112],
  ["M9", 91.080, 73.112],
  ["M9", 91.080, 75.112],
  ["M9", 161.080, 61.112],
  ["M9", 161.080, 63.112],
  ["M9", 161.080, 65.112],
  ["M9", 161.080, 67.112],
  ["M9", 161.080, 69.112],
  ["M9", 161.080, 71.112],
  ["M9", 161.080, 73.112],
  ["M9", 161.080, 75.112],
  ["M9", 231.080, 61.112],
  ["M9", 231.080, 63.112],
  ["M9", 231.080, 65.112],
  ["M9", 231.080, 67.112],
  ["M9", 231.080, 69.112],
  ["M9", 231.080, 71.112],
  ["M9", 231.080, 73.112],
  ["M9", 231.080, 75.112],
  ["M9", 301.080, 61.112],
  ["M9", 301.080, 63.112],
  ["M9", 301.080, 65.112],
  ["M9", 301.080, 67.112],
  ["M9", 301.080, 69.112],
  ["M9", 301.080, 71.112],
  ["M9", 301.080, 73.112],
  ["M9", 301.080, 75.112],
  ["M9", 371.080, 61.112],
  ["M9", 371.080, 63.112],
  ["M9", 371.080, 65.112],
  ["M9", 371.080, 67.112],
  ["M9", 371.080, 69.112],
  ["M9", 371.080, 71.112],
  ["M9", 371.080, 73.112],
  ["M9", 371.080, 75.112],
  ["M9", 21.080, 91.112],
  ["M9", 21.080, 93.112],
  ["M9", 21.080, 95.112],
  ["M9", 21.080, 97.112],
  ["M9", 21.080, 99.112],
  ["M9", 21.080, 101.112],
  ["M9", 21.080, 103.112],
  ["M9", 21.080, 105.112],
  ["M9", 91.080, 91.112],
  ["M9", 91.080, 93.112],
  ["M9", 91.080, 95.112],
  ["M9", 91.080, 97.112],
  ["M9", 91.080, 99.112],
  ["M9", 91.080, 101.112],
  ["M9", 91.080, 103.112],
  ["M9", 91.080, 105.112],
  ["M9", 161.080, 91.112],
  ["M9", 161.080, 93.112],
  ["M9", 161.080, 95.112],
  ["M9", 161.080, 97.112],
  ["M9", 161.080, 99.112],
  ["M9", 161.080, 101.112],
  ["M9", 161.080, 103.112],
  ["M9", 161.080, 105.112],
  ["M9", 231.080, 91.112],
  ["M9", 231.080, 93.112],
  ["M9", 231.080, 95.112],
  ["M9", 231.080, 97.112],
  ["M9", 231.080, 99.112],
  ["M9", 231.080, 101.112],
  ["M9", 231.080, 103.112],
  ["M9", 231.080, 105.112],
  ["M9", 301.080, 91.112],
  ["M9", 301.080, 93.112],
  ["M9", 301.080, 95.112],
  ["M9", 301.080, 97.112],
  ["M9", 301.080, 99.112],
  ["M9", 301.080, 101.112],
  ["M9", 301.080, 103.112],
  ["M9", 301.080, 105.112],
  ["M9", 371.080, 91.112],
  ["M9", 371.080, 93.112],
  ["M9", 371.080, 95.112],
  ["M9", 371.080, 97.112],
  ["M9", 371.080, 99.112],
  ["M9", 371.080, 101.112],
  ["M9", 371.080, 103.112],
  ["M9", 371.080, 105.112],
  ["M9", 21.080, 121.112],
  ["M9", 21.080, 123.112],
  ["M9", 21.080, 125.112],
  ["M9", 21.080, 127.112],
  ["M9", 21.080, 129.112],
  ["M9", 21.080, 131.112],
  ["M9", 21.080, 133.112],
  ["M9", 21.080, 135.112],
  ["M9", 91.080, 121.112],
  ["M9", 91.080, 123.112],
  ["M9", 91.080, 125.112],
  ["M9", 91.080, 127.112],
  ["M9", 91.080, 129.112],
  ["M9", 91.080, 131.112],
  ["M9", 91.080, 133.112],
  ["M9", 91.080, 135.112],
  ["M9", 161.080, 121.112],
  ["M9", 161.080, 123.112],
  ["M9", 161.080, 125.112],
  ["M9", 161.080, 127.112],
  ["M9", 161.080, 129.112],
  ["M9", 161.080, 131.112],
  ["M9", 161.080, 133.112],
  ["M9", 161.080, 135.112],
  ["M9", 231.080, 121.112],
  ["M9", 231.080, 123.112],
  ["M9", 231.080, 125.112],
  ["M9", 231.080, 127.112],
  ["M9", 231.080, 129.112],
  ["M9", 231.080, 131.112],
  ["M9", 231.080, 133.112],
  ["M9", 231.080, 135.112],
  ["M9", 301.080, 121.112],
  ["M9", 301.080, 123.112],
  ["M9", 301.080, 125.112],
  ["M9", 301.080, 127.112],
  ["M9", 301.080, 129.112],
  ["M9", 301.080, 131.112],
  ["M9", 301.080, 133.112],
  ["M9", 301.080, 135.112],
  ["M9", 371.080, 121.112],
  ["M9", 371.080, 123.112],
  ["M9", 371.080, 125.112],
  ["M9", 371.080, 127.112],
  ["M9", 371.080, 129.112],
  ["M9", 371.080, 131.112],
  ["M9", 371.080, 133.112],
  ["M9", 371.080, 135.112],
  ["M9", 21.080, 151.112],
  ["M9", 21.080, 153.112],
  ["M9", 21.080, 155.112],
  ["M9", 21.080, 157.112],
  ["M9", 21.080, 159.112],
  ["M9", 21.080, 161.112],
  ["M9", 21.080, 163.112],
  ["M9", 21.080, 165.112],
  ["M9", 91.080, 151.112],
  ["M9", 91.080, 153.112],
  ["M9", 91.080, 155.112],
  ["M9", 91.080, 157.112],
  ["M9", 91.080, 159.112],
  ["M9", 91.080, 161.112],
  ["M9", 91.080, 163.112],
  ["M9", 91.080, 165.112],
  ["M9", 161.080, 151.112],
  ["M9", 161.080, 153.112],
  ["M9", 161.080, 155.112],
  ["M9", 161.080, 157.112],
  ["M9", 161.080, 159.112],
  ["M9", 161.080, 161.112],
  ["M9", 161.080, 163.112],
  ["M9", 161.080, 165.112],
  ["M9", 231.080, 151.112],
  ["M9", 231.080, 153.112],
  ["M9", 231.080, 155.112],
  ["M9", 231.080, 157.112],
  ["M9", 231.080, 159.112],
  ["M9", 231.080, 161.112],
  ["M9", 231.080, 163.112],
  ["M9", 231.080, 165.112],
  ["M9", 301.080, 151.112],
  ["M9", 301.080, 153.112],
  ["M9", 301.080, 155.112],
  ["M9", 301.080, 157.112],
  ["M9", 301.080, 159.112],
  ["M9", 301.080, 161.112],
  ["M9", 301.080, 163.112],
  ["M9", 301.080, 165.112],
  ["M9", 371.080, 151.112],
  ["M9", 371.080, 153.112],
  ["M9", 371.080, 155.112],
  ["M9", 371.080, 157.112],
  ["M9", 371.080, 159.112],
  ["M9", 371.080, 161.112],
  ["M9", 371.080, 163.112],
  ["M9", 371.080, 165.112],
  ["M9", 21.080, 181.112],
  ["M9", 21.080, 183.112],
  ["M9", 21.080, 185.112],
  ["M9", 21.080, 187.112],
  ["M9", 21.080, 189.112],
  ["M9", 21.080, 191.112],
  ["M9", 21.080, 193.112],
  ["M9", 21.080, 195.112],
  ["M9", 91.080, 181.112],
  ["M9", 91.080, 183.112],
  ["M9", 91.080, 185.112],
  ["M9", 91.080, 187.112],
  ["M9", 91.080, 189.112],
  ["M9", 91.080, 191.112],
  ["M9", 91.080, 193.112],
  ["M9", 91.080, 195.112],
  ["M9", 161.080, 181.112],
  ["M9", 161.080, 183.112],
  ["M9", 161.080, 185.112],
  ["M9", 161.080, 187.112],
  ["M9", 161.080, 189.112],
  ["M9", 161.080, 191.112],
  ["M9", 161.080, 193.112],
  ["M9", 161.080, 195.112],
  ["M9", 231.080, 181.112],
  ["M9", 231.080, 183.112],
  ["M9", 231.080, 185.112],
  ["M9", 231.080, 187.112],
  ["M9", 231.080, 189.112],
  ["M9", 231.080, 191.112],
  ["M9", 231.080, 193.112],
  ["M9", 231.080, 195.112],
  ["M9", 301.080, 181.112],
  ["M9", 301.080, 183.112],
  ["M9", 301.080, 185.112],
  ["M9", 301.080, 187.112],
  ["M9", 301.080, 189.112],
  ["M9", 301.080, 191.112],
  ["M9", 301.080, 193.112],
  ["M9", 301.080, 195.112],
  ["M9", 371.080, 181.112],
  ["M9", 371.080, 183.112],
  ["M9", 371.080, 185.112],
  ["M9", 371.080, 187.112],
  ["M9", 371.080, 189.112],
  ["M9", 371.080, 191.112],
  ["M9", 371.080, 193.112],
  ["M9", 371.080, 195.112],
  ["M9", 21.080, 211.112],
  ["M9", 21.080, 213.112],
  ["M9", 21.080, 215.112],
  ["M9", 21.080, 217.112],
  ["M9", 21.080, 219.112],
  ["M9", 21.080, 221.112],
  ["M9", 21.080, 223.112],
  ["M9", 21.080, 225.112],
  ["M9", 91.080, 211.112],
  ["M9", 91.080, 213.112],
  ["M9", 91.080, 215.112],
  ["M9", 91.080, 217.112],
  ["M9", 91.080, 219.112],
  ["M9", 91.080, 221.112],
  ["M9", 91.080, 223.112],
  ["M9", 91.080, 225.112],
  ["M9", 161.080, 211.112],
  ["M9", 161.080, 213.112],
  ["M9", 161.080, 215.112],
  ["M9", 161.080, 217.112],
  ["M9", 161.080, 219.112],
  ["M9", 161.080, 221.112],
  ["M9", 161.080, 223.112],
  ["M9", 161.080, 225.112],
  ["M9", 231.080, 211.112],
  ["M9", 231.080, 213.112],
  ["M9", 231.080, 215.112],
  ["M9", 231.080, 217.112],
  ["M9", 231.080, 219.112],
  ["M9", 231.080, 221.112],
  ["M9", 231.080, 223.112],
  ["M9", 231.080, 225.112],
  ["M9", 301.080, 211.112],
  ["M9", 301.080, 213.112],
  ["M9", 301.080, 215.112],
  ["M9", 301.080, 217.112],
  ["M9", 301.080, 219.112],
  ["M9", 301.080, 221.112],
  ["M9", 301.080, 223.112],
  ["M9", 301.080, 225.112],
  ["M9", 371.080, 211.112],
  ["M9", 371.080, 213.112],
  ["M9", 371.080, 215.112],
  ["M9", 371.080, 217.112],
  ["M9", 371.080, 219.112],
  ["M9", 371.080, 221.112],
  ["M9", 371.080, 223.112],
  ["M9", 371.080, 225.112],
  ["M9", 21.080, 241.112],
  ["M9", 21.080, 243.112],
  ["M9", 21.080, 245.112],
  ["M9", 21.080, 247.112],
  ["M9", 21.080, 249.112],
  ["M9", 21.080, 251.112],
  ["M9", 21.080, 253.112],
  ["M9", 91.080, 241.112],
  ["M9", 91.080, 243.112],
  ["M9", 91.080, 245.112],
  ["M9", 91.080, 247.112],
  ["M9", 91.080, 249.112],
  ["M9", 91.080, 251.112],
  ["M9", 91.080, 253.112],
  ["M9", 161.080, 241.112],
  ["M9", 161.080, 243.112],
  ["M9", 161.080, 245.112],
  ["M9", 161.080, 247.112],
  ["M9", 161.080, 249.112],
  ["M9", 161.080, 251.112],
  ["M9", 161.080, 253.112],
  ["M9", 231.080, 241.112],
  ["M9", 231.080, 243.112],
  ["M9", 231.080, 245.112],
  ["M9", 231.080, 247.112],
  ["M9", 231.080, 249.112],
  ["M9", 231.080, 251.112],
  ["M9", 231.080, 253.112],
  ["M9", 301.080, 241.112],
  ["M9", 301.080, 243.112],
  ["M9", 301.080, 245.112],
  ["M9", 301.080, 247.112],
  ["M9", 301.080, 249.112],
  ["M9", 301.080, 251.112],
  ["M9", 301.080, 253.112],
  ["M9", 371.080, 241.112],
  ["M9", 371.080, 243.112],
  ["M9", 371.080, 245.112],
  ["M9", 371.080, 247.112],
  ["M9", 371.080, 249.112],
  ["M9", 371.080, 251.112],
  ["M9", 371.080, 253.112],
]
sources.VSS = [
  ["M9", 56.080, 1.112],
  ["M9", 56.080, 3.112],
  ["M9", 56.080, 5.112],
  ["M9", 56.080, 7.112],
  ["M9", 56.080, 9.112],
  ["M9", 56.080, 11.112],
  ["M9", 56.080, 13.112],
  ["M9", 56.080, 15.112],
  ["M9", 126.080, 1.112],
  ["M9", 126.080, 3.112],
  ["M9", 126.080, 5.112],
  ["M9", 126.080, 7.112],
  ["M9", 126.080, 9.112],
  ["M9", 126.080, 11.112],
  ["M9", 126.080, 13.112],
  ["M9", 126.080, 15.112],
  ["M9", 196.080, 1.112],
  ["M9", 196.080, 3.112],
  ["M9", 196.080, 5.112],
  ["M9", 196.080, 7.112],
  ["M9", 196.080, 9.112],
  ["M9", 196.080, 11.112],
  ["M9", 196.080, 13.112],
  ["M9", 196.080, 15.112],
  ["M9", 266.080, 1.112],
  ["M9", 266.080, 3.112],
  ["M9", 266.080, 5.112],
  ["M9", 266.080, 7.112],
  ["M9", 266.080, 9.112],
  ["M9", 266.080, 11.112],
  ["M9", 266.080, 13.112],
  ["M9", 266.080, 15.112],
  ["M9", 336.080, 1.112],
  ["M9", 336.080, 3.112],
  ["M9", 336.080, 5.112],
  ["M9", 336.080, 7.112],
  ["M9", 336.080, 9.112],
  ["M9", 336.080, 11.112],
  ["M9", 336.080, 13.112],
  ["M9", 336.080, 15.112],
  ["M9", 56.080, 31.112],
  ["M9", 56.080, 33.112],
  ["M9", 56.080, 35.112],
  ["M9", 56.080, 37.112],
  ["M9", 56.080, 39.112],
  ["M9", 56.080, 41.112],
  ["M9", 56.080, 43.112],
  ["M9", 56.080, 45.112],
  ["M9", 126.080, 31.112],
  ["M9", 126.080, 33.112],
  ["M9", 126.080, 35.112],
  ["M9", 126.080, 37.112],
  ["M9", 126.080, 39.112],
  ["M9", 126.080, 41.112],
  ["M9", 126.080, 43.112],
  ["M9", 126.080, 45.112],
  ["M9", 196.080, 31.112],
  ["M9", 196.080, 33.112],
  ["M9", 196.080, 35.112],
  ["M9", 196.080, 37.112],
  ["M9", 196.080, 39.112],
  ["M9", 196.080, 41.112],
  ["M9", 196.080, 43.112],
  ["M9", 196.080, 45.112],
  ["M9", 266.080, 31.112],
  ["M9", 266.080, 33.112],
  ["M9", 266.080, 35.112],
  ["M9", 266.080, 37.112],
  ["M9", 266.080, 39.112],
  ["M9", 266.080, 41.112],
  ["M9", 266.080, 43.112],
  ["M9", 266.080, 45.112],
  ["M9", 336.080, 31.112],
  ["M9", 336.080, 33.112],
  ["M9", 336.080, 35.112],
  ["M9", 336.080, 37.112],
  ["M9", 336.080, 39.112],
  ["M9", 336.080, 41.112],
  ["M9", 336.080, 43.112],
  ["M9", 336.080, 45.112],
  ["M9", 56.080, 61.112],
  ["M9", 56.080, 63.112],
  ["M9", 56.080, 65.112],
  ["M9", 56.080, 67.112],
  ["M9", 56.080, 69.112],
  ["M9", 56.080, 71.112],
  ["M9", 56.080, 73.112],
  ["M9", 56.080, 75.112],
  ["M9", 126.080, 61.112],
  ["M9", 126.080, 63.112],
  ["M9", 126.080, 65.112],
  ["M9", 126.080, 67.112],
  ["M9", 126.080, 69.112],
  ["M9", 126.080, 71.112],
  ["M9", 126.080, 73.112],
  ["M9", 126.080, 75.112],
  ["M9", 196.080, 61.112],
  ["M9", 196.080, 63.112],
  ["M9", 196.080, 65.112],
  ["M9", 196.080, 67.112],
  ["M9", 196.080, 69.112],
  ["M9", 196.080, 71.112],
  ["M9", 196.080, 73.112],
  ["M9", 196.080, 75.112],
  ["M9", 266.080, 61.112],
  ["M9", 266.080, 63.112],
  ["M9", 266.080, 65.112],
  ["M9", 266.080, 67.112],
  ["M9", 266.080, 69.112],
  ["M9", 266.080, 71.112],
  ["M9", 266.080, 73.112],
  ["M9", 266.080, 75.112],
  ["M9", 336.080, 61.112],
  ["M9", 336.080, 63.112],
  ["M9", 336.080, 65.112],
  ["M9", 336.080, 67.112],
  ["M9", 336.080, 69.112],
  ["M9", 336.080, 71.112],
  ["M9", 336.080, 73.112],
  ["M9", 336.080, 75.112],
  ["M9", 56.080, 91.112],
  ["M9", 56.080, 93.112],
  ["M9", 56.080, 95.112],
  ["M9", 56.080, 97.112],
  ["M9", 56.080, 99.112],
  ["M9", 56.080, 101.112],
  ["M9", 56.080, 103.112],
  ["M9", 56.080, 105.112],
  ["M9", 126.080, 91.112],
  ["M9", 126.080, 93.112],
  ["M9", 126.080, 95.112],
  ["M9", 126.080, 97.112],
  ["M9", 126.080, 99.112],
  ["M9", 126.080, 101.112],
  ["M9", 126.080, 103.112],
  ["M9", 126.080, 105.112],
  ["M9", 196.080, 91.112],
  ["M9", 196.080, 93.112],
  ["M9", 196.080, 95.112],
  ["M9", 196.080, 97.112],
  ["M9", 196.080, 99.112],
  ["M9", 196.080, 101.112],
  ["M9", 196.080, 103.112],
  ["M9", 196.080, 105.112],
  ["M9", 266.080, 91.112],
  ["M9", 266.080, 93.112],
  ["M9", 266.080, 95.112],
  ["M9", 266.080, 97.112],
  ["M9", 266.080, 99.112],
  ["M9", 266.080, 101.112],
  ["M9", 266.080, 103.112],
  ["M9", 266.080, 105.112],
  ["M9", 336.080, 91.112],
  ["M9", 336.080, 93.112],
  ["M9", 336.080, 95.112],
  ["M9", 336.080, 97.112],
  ["M9", 336.080, 99.112],
  ["M9", 336.080, 101.112],
  ["M9", 336.080, 103.112],
  ["M9", 336.080, 105.112],
  ["M9", 56.080, 121.112],
  ["M9", 56.080, 123.112],
  ["M9", 56.080, 125.112],
  ["M9", 56.080, 127.112],
  ["M9", 56.080, 129.112],
  ["M9", 56.080, 131.112],
  ["M9", 56.080, 133.112],
  ["M9", 56.080, 135.112],
  ["M9", 126.080, 121.112],
  ["M9", 126.080, 123.112],
  ["M9", 126.080, 125.112],
  ["M9", 126.080, 127.112],
  ["M9", 126.080, 129.112],
  ["M9", 126.080, 131.112],
  ["M9", 126.080, 133.112],
  ["M9", 126.080, 135.112],
  ["M9", 196.080, 121.112],
  ["M9", 196.080, 123.112],
  ["M9", 196.080, 125.112],
  ["M9", 196.080, 127.112],
  ["M9", 196.080, 129.112],
  ["M9", 196.080, 131.112],
  ["M9", 196.080, 133.112],
  ["M9", 196.080, 135.112],
  ["M9", 266.080, 121.112],
  ["M9", 266.080, 123.112],
  ["M9", 266.080, 125.112],
  ["M9", 266.080, 127.112],
  ["M9", 266.080, 129.112],
  ["M9", 266.080, 131.112],
  ["M9", 266.080, 133.112],
  ["M9", 266.080, 135.112],
  ["M9", 336.080, 121.112],
  ["M9", 336.080, 123.112],
  ["M9", 336.080, 125.112],
  ["M9", 336.080, 127.112],
  ["M9", 336.080, 129.112],
  ["M9", 336.080, 131.112],
  ["M9", 336.080, 133.112],
  ["M9", 336.080, 135.112],
  ["M9", 56.080, 151.112],
  ["M9", 56.080, 153.112],
  ["M9", 56.080, 155.112],
  ["M9", 56.080, 157.112],
  ["M9", 56.080, 159.112],
  ["M9", 56.080, 161.112],
  ["M9", 56.080, 163.112],
  ["M9", 56.080, 165.112],
  ["M9", 126.080, 151.112],
  ["M9", 126.080, 153.112],
  ["M9", 126.080, 155.112],
  ["M9", 126.080, 157.112],
  ["M9", 126.080, 159.112],
  ["M9", 126.080, 161.112],
  ["M9", 126.080, 163.112],
  ["M9", 126.080, 165.112],
  ["M9", 196.080, 151.112],
  ["M9", 196.080, 153.112],
  ["M9", 196.080, 155.112],
  ["M9", 196.080, 157.112],
  ["M9", 196.080, 159.112],
  ["M9", 196.080, 161.112],
  ["M9", 196.080, 163.112],
  ["M9", 196.080, 165.112],
  ["M9", 266.080, 151.112],
  ["M9", 266.080, 153.112],
  ["M9", 266.080, 155.112],
  ["M9", 266.080, 157.112],
  ["M9", 266.080, 159.112],
  ["M9", 266.080, 161.112],
  ["M9", 266.080, 163.112],
  ["M9", 266.080, 165.112],
  ["M9", 336.080, 151.112],
  ["M9", 336.080, 153.112],
  ["M9", 336.080, 155.112],
  ["M9", 336.080, 157.112],
  ["M9", 336.080, 159.112],
  ["M9", 336.080, 161.112],
  ["M9", 336.080, 163.112],
  ["M9", 336.080, 165.112],
  ["M9", 56.080, 181.112],
  ["M9", 56.080, 183.112],
  ["M9", 56.080, 185.112],
  ["M9", 56.080, 187.112],
  ["M9", 56.080, 189.112],
  ["M9", 56.080, 191.112],
  ["M9", 56.080, 193.112],
  ["M9", 56.080, 195.112],
  ["M9", 126.080, 181.112],
  ["M9", 126.080, 183.112],
  ["M9", 126.080, 185.112],
  ["M9", 126.080, 187.112],
  ["M9", 126.080, 189.112],
  ["M9", 126.080, 191.112],
  ["M9", 126.080, 193.112],
  ["M9", 126.080, 195.112],
  ["M9", 196.080, 181.112],
  ["M9", 196.080, 183.112],
  ["M9", 196.080, 185.112],
  ["M9", 196.080, 187.112],
  ["M9", 196.080, 189.112],
  ["M9", 196.080, 191.112],
  ["M9", 196.080, 193.112],
  ["M9", 196.080, 195.112],
  ["M9", 266.080, 181.112],
  ["M9", 266.080, 183.112],
  ["M9", 266.080, 185.112],
  ["M9", 266.080, 187.112],
  ["M9", 266.080, 189.112],
  ["M9", 266.080, 191.112],
  ["M9", 266.080, 193.112],
  ["M9", 266.080, 195.112],
  ["M9", 336.080, 181.112],
  ["M9", 336.080, 183.112],
  ["M9", 336.080, 185.112],
  ["M9", 336.080, 187.112],
  ["M9", 336.080, 189.112],
  ["M9", 336.080, 191.112],
  ["M9", 336.080, 193.112],
  ["M9", 336.080, 195.112],
  ["M9", 56.080, 211.112],
  ["M9", 56.080, 213.112],
  ["M9", 56.080, 215.112],
  ["M9", 56.080, 217.112],
  ["M9", 56.080, 219.112],
  ["M9", 56.080, 221.112],
  ["M9", 56.080, 223.112],
  ["M9", 56.080, 225.112],
  ["M9", 126.080, 211.112],
  ["M9", 126.080, 213.112],
  ["M9", 126.080, 215.112],
  ["M9", 126.080, 217.112],
  ["M9", 126.080, 219.112],
  ["M9", 126.080, 221.112],
  ["M9", 126.080, 223.112],
  ["M9", 126.080, 225.112],
  ["M9", 196.080, 211.112],
  ["M9", 196.080, 213.112],
  ["M9", 196.080, 215.112],
  ["M9", 196.080, 217.112],
  ["M9", 196.080, 219.112],
  ["M9", 196.080, 221.112],
  ["M9", 196.080, 223.112],
  ["M9", 196.080, 225.112],
  ["M9", 266.080, 211.112],
  ["M9", 266.080, 213.112],
  ["M9", 266.080, 215.112],
  ["M9", 266.080, 217.112],
  ["M9", 266.080, 219.112],
  ["M9", 266.080, 221.112],
  ["M9", 266.080, 223.112],
  ["M9", 266.080, 225.112],
  ["M9", 336.080, 211.112],
  ["M9", 336.080, 213.112],
  ["M9", 336.080, 215.112],
  ["M9", 336.080, 217.112],
  ["M9", 336.080, 219.112],
  ["M9", 336.080, 221.112],
  ["M9", 336.080, 223.112],
  ["M9", 336.080, 225.112],
  ["M9", 56.080, 241.112],
  ["M9", 56.080, 243.112],
  ["M9", 56.080, 245.112],
  ["M9", 56.080, 247.112],
  ["M9", 56.080, 249.112],
  ["M9", 56.080, 251.112],
  ["M9", 56.080, 253.112],
  ["M9", 126.080, 241.112],
  ["M9", 126.080, 243.112],
  ["M9", 126.080, 245.112],
  ["M9", 126.080, 247.112],
  ["M9", 126.080, 249.112],
  ["M9", 126.080, 251.112],
  ["M9", 126.080, 253.112],
  ["M9", 196.080, 241.112],
  ["M9", 196.080, 243.112],
  ["M9", 196.080, 245.112],
  ["M9", 196.080, 247.112],
  ["M9", 196.080, 249.112],
  ["M9", 196.080, 251.112],
  ["M9", 196.080, 253.112],
  ["M9", 266.080, 241.112],
  ["M9", 266.080, 243.112],
  ["M9", 266.080, 245.112],
  ["M9", 266.080, 247.112],
  ["M9", 266.080, 249.112],
  ["M9", 266.080, 251.112],
  ["M9", 266.080, 253.112],
  ["M9", 336.080, 241.112],
  ["M9", 336.080, 243.112],
  ["M9", 336.080, 245.112],
  ["M9", 336.080, 247.112],
  ["M9", 336.080, 249.112],
  ["M9", 336.080, 251.112],
  ["M9", 336.080, 253.112],
]
