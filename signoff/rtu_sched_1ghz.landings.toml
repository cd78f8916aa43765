# Feed points of rtu_sched for sign-off's drop analysis: the top's via
# stacks on its M6 straps, every 20 um for each net. Written by
# flow/scripts/landing_sources.tcl from the routed block
# (make landings-rtu_sched_1ghz); do not edit by hand.

[power]
sources.VDD = [
  ["M6", 5.000, 2.428],
  ["M6", 5.000, 6.748],
  ["M6", 5.000, 11.068],
  ["M6", 5.000, 15.388],
  ["M6", 5.000, 19.708],
  ["M6", 5.000, 24.028],
  ["M6", 5.000, 28.348],
  ["M6", 5.000, 32.668],
  ["M6", 5.000, 36.988],
  ["M6", 5.000, 41.308],
  ["M6", 5.000, 45.628],
  ["M6", 5.000, 49.948],
  ["M6", 5.000, 54.268],
  ["M6", 5.000, 58.588],
  ["M6", 5.000, 62.908],
  ["M6", 5.000, 67.228],
  ["M6", 5.000, 71.548],
  ["M6", 5.000, 75.868],
  ["M6", 5.000, 80.188],
  ["M6", 5.000, 84.508],
  ["M6", 5.000, 88.828],
  ["M6", 5.000, 93.148],
  ["M6", 5.000, 97.468],
  ["M6", 5.000, 101.788],
  ["M6", 5.000, 106.108],
  ["M6", 5.000, 110.428],
  ["M6", 5.000, 114.748],
  ["M6", 5.000, 119.068],
  ["M6", 5.000, 123.388],
  ["M6", 25.000, 2.428],
  ["M6", 25.000, 6.748],
  ["M6", 25.000, 11.068],
  ["M6", 25.000, 15.388],
  ["M6", 25.000, 19.708],
  ["M6", 25.000, 24.028],
  ["M6", 25.000, 28.348],
  ["M6", 25.000, 32.668],
  ["M6", 25.000, 36.988],
  ["M6", 25.000, 41.308],
  ["M6", 25.000, 45.628],
  ["M6", 25.000, 49.948],
  ["M6", 25.000, 54.268],
  ["M6", 25.000, 58.588],
  ["M6", 25.000, 62.908],
  ["M6", 25.000, 67.228],
  ["M6", 25.000, 71.548],
  ["M6", 25.000, 75.868],
  ["M6", 25.000, 80.188],
  ["M6", 25.000, 84.508],
  ["M6", 25.000, 88.828],
  ["M6", 25.000, 93.148],
  ["M6", 25.000, 97.468],
  ["M6", 25.000, 101.788],
  ["M6", 25.000, 106.108],
  ["M6", 25.000, 110.428],
  ["M6", 25.000, 114.748],
  ["M6", 25.000, 119.068],
  ["M6", 25.000, 123.388],
  ["M6", 45.000, 2.428],
  ["M6", 45.000, 6.748],
  ["M6", 45.000, 11.068],
  ["M6", 45.000, 15.388],
  ["M6", 45.000, 19.708],
  ["M6", 45.000, 24.028],
  ["M6", 45.000, 28.348],
  ["M6", 45.000, 32.668],
  ["M6", 45.000, 36.988],
  ["M6", 45.000, 41.308],
  ["M6", 45.000, 45.628],
  ["M6", 45.000, 49.948],
  ["M6", 45.000, 54.268],
  ["M6", 45.000, 58.588],
  ["M6", 45.000, 62.908],
  ["M6", 45.000, 67.228],
  ["M6", 45.000, 71.548],
  ["M6", 45.000, 75.868],
  ["M6", 45.000, 80.188],
  ["M6", 45.000, 84.508],
  ["M6", 45.000, 88.828],
  ["M6", 45.000, 93.148],
  ["M6", 45.000, 97.468],
  ["M6", 45.000, 101.788],
  ["M6", 45.000, 106.108],
  ["M6", 45.000, 110.428],
  ["M6", 45.000, 114.748],
  ["M6", 45.000, 119.068],
  ["M6", 45.000, 123.388],
  ["M6", 65.000, 2.428],
  ["M6", 65.000, 6.748],
  ["M6", 65.000, 11.068],
  ["M6", 65.000, 15.388],
  ["M6", 65.000, 19.708],
  ["M6", 65.000, 24.028],
  ["M6", 65.000, 28.348],
  ["M6", 65.000, 32.668],
  ["M6", 65.000, 36.988],
  ["M6", 65.000, 41.308],
  ["M6", 65.000, 45.628],
  ["M6", 65.000, 49.948],
  ["M6", 65.000, 54.268],
  ["M6", 65.000, 58.588],
  ["M6", 65.000, 62.908],
  ["M6", 65.000, 67.228],
  ["M6", 65.000, 71.548],
  ["M6", 65.000, 75.868],
  ["M6", 65.000, 80.188],
  ["M6", 65.000, 84.508],
  ["M6", 65.000, 88.828],
  ["M6", 65.000, 93.148],
  ["M6", 65.000, 97.468],
  ["M6", 65.000, 101.788],
  ["M6", 65.000, 106.108],
  ["M6", 65.000, 110.428],
  ["M6", 65.000, 114.748],
  ["M6", 65.000, 119.068],
  ["M6", 65.000, 123.388],
  ["M6", 85.000, 2.428],
  ["M6", 85.000, 6.748],
  ["M6", 85.000, 11.068],
  ["M6", 85.000, 15.388],
  ["M6", 85.000, 19.708],
  ["M6", 85.000, 24.028],
  ["M6", 85.000, 28.348],
  ["M6", 85.000, 32.668],
  ["M6", 85.000, 36.988],
  ["M6", 85.000, 41.308],
  ["M6", 85.000, 45.628],
  ["M6", 85.000, 49.948],
  ["M6", 85.000, 54.268],
  ["M6", 85.000, 58.588],
  ["M6", 85.000, 62.908],
  ["M6", 85.000, 67.228],
  ["M6", 85.000, 71.548],
  ["M6", 85.000, 75.868],
  ["M6", 85.000, 80.188],
  ["M6", 85.000, 84.508],
  ["M6", 85.000, 88.828],
  ["M6", 85.000, 93.148],
  ["M6", 85.000, 97.468],
  ["M6", 85.000, 101.788],
  ["M6", 85.000, 106.108],
  ["M6", 85.000, 110.428],
  ["M6", 85.000, 114.748],
  ["M6", 85.000, 119.068],
  ["M6", 85.000, 123.388],
  ["M6", 105.000, 2.428],
  ["M6", 105.000, 6.748],
  ["M6", 105.000, 11.068],
  ["M6", 105.000, 15.388],
  ["M6", 105.000, 19.708],
  ["M6", 105.000, 24.028],
  ["M6", 105.000, 28.348],
  ["M6", 105.000, 32.668],
  ["M6", 105.000, 36.988],
  ["M6", 105.000, 41.308],
  ["M6", 105.000, 45.628],
  ["M6", 105.000, 49.948],
  ["M6", 105.000, 54.268],
  ["M6", 105.000, 58.588],
  ["M6", 105.000, 62.908],
  ["M6", 105.000, 67.228],
  ["M6", 105.000, 71.548],
  ["M6", 105.000, 75.868],
  ["M6", 105.000, 80.188],
  ["M6", 105.000, 84.508],
  ["M6", 105.000, 88.828],
  ["M6", 105.000, 93.148],
  ["M6", 105.000, 97.468],
  ["M6", 105.000, 101.788],
  ["M6", 105.000, 106.108],
  ["M6", 105.000, 110.428],
  ["M6", 105.000, 114.748],
  ["M6", 105.000, 119.068],
  ["M6", 105.000, 123.388],
]
sources.VSS = [
  ["M6", 15.000, 2.044],
  ["M6", 15.000, 6.364],
  ["M6", 15.000, 10.684],
  ["M6", 15.000, 15.004],
  ["M6", 15.000, 19.324],
  ["M6", 15.000, 23.644],
  ["M6", 15.000, 27.964],
  ["M6", 15.000, 32.284],
  ["M6", 15.000, 36.604],
  ["M6", 15.000, 40.924],
  ["M6", 15.000, 45.244],
  ["M6", 15.000, 49.564],
  ["M6", 15.000, 53.884],
  ["M6", 15.000, 58.204],
  ["M6", 15.000, 62.524],
  ["M6", 15.000, 66.844],
  ["M6", 15.000, 71.164],
  ["M6", 15.000, 75.484],
  ["M6", 15.000, 79.804],
  ["M6", 15.000, 84.124],
  ["M6", 15.000, 88.444],
  ["M6", 15.000, 92.764],
  ["M6", 15.000, 97.084],
  ["M6", 15.000, 101.404],
  ["M6", 15.000, 105.724],
  ["M6", 15.000, 110.044],
  ["M6", 15.000, 114.364],
  ["M6", 15.000, 118.684],
  ["M6", 15.000, 123.004],
  ["M6", 35.000, 2.044],
  ["M6", 35.000, 6.364],
  ["M6", 35.000, 10.684],
  ["M6", 35.000, 15.004],
  ["M6", 35.000, 19.324],
  ["M6", 35.000, 23.644],
  ["M6", 35.000, 27.964],
  ["M6", 35.000, 32.284],
  ["M6", 35.000, 36.604],
  ["M6", 35.000, 40.924],
  ["M6", 35.000, 45.244],
  ["M6", 35.000, 49.564],
  ["M6", 35.000, 53.884],
  ["M6", 35.000, 58.204],
  ["M6", 35.000, 62.524],
  ["M6", 35.000, 66.844],
  ["M6", 35.000, 71.164],
  ["M6", 35.000, 75.484],
  ["M6", 35.000, 79.804],
  ["M6", 35.000, 84.124],
  ["M6", 35.000, 88.444],
  ["M6", 35.000, 92.764],
  ["M6", 35.000, 97.084],
  ["M6", 35.000, 101.404],
  ["M6", 35.000, 105.724],
  ["M6", 35.000, 110.044],
  ["M6", 35.000, 114.364],
  ["M6", 35.000, 118.684],
  ["M6", 35.000, 123.004],
  ["M6", 55.000, 2.044],
  ["M6", 55.000, 6.364],
  ["M6", 55.000, 10.684],
  ["M6", 55.000, 15.004],
  ["M6", 55.000, 19.324],
  ["M6", 55.000, 23.644],
  ["M6", 55.000, 27.964],
  ["M6", 55.000, 32.284],
  ["M6", 55.000, 36.604],
  ["M6", 55.000, 40.924],
  ["M6", 55.000, 45.244],
  ["M6", 55.000, 49.564],
  ["M6", 55.000, 53.884],
  ["M6", 55.000, 58.204],
  ["M6", 55.000, 62.524],
  ["M6", 55.000, 66.844],
  ["M6", 55.000, 71.164],
  ["M6", 55.000, 75.484],
  ["M6", 55.000, 79.804],
  ["M6", 55.000, 84.124],
  ["M6", 55.000, 88.444],
  ["M6", 55.000, 92.764],
  ["M6", 55.000, 97.084],
  ["M6", 55.000, 101.404],
  ["M6", 55.000, 105.724],
  ["M6", 55.000, 110.044],
  ["M6", 55.000, 114.364],
  ["M6", 55.000, 118.684],
  ["M6", 55.000, 123.004],
  ["M6", 75.000, 2.044],
  ["M6", 75.000, 6.364],
  ["M6", 75.000, 10.684],
  ["M6", 75.000, 15.004],
  ["M6", 75.000, 19.324],
  ["M6", 75.000, 23.644],
  ["M6", 75.000, 27.964],
  ["M6", 75.000, 32.284],
  ["M6", 75.000, 36.604],
  ["M6", 75.000, 40.924],
  ["M6", 75.000, 45.244],
  ["M6", 75.000, 49.564],
  ["M6", 75.000, 53.884],
  ["M6", 75.000, 58.204],
  ["M6", 75.000, 62.524],
  ["M6", 75.000, 66.844],
  ["M6", 75.000, 71.164],
  ["M6", 75.000, 75.484],
  ["M6", 75.000, 79.804],
  ["M6", 75.000, 84.124],
  ["M6", 75.000, 88.444],
  ["M6", 75.000, 92.764],
  ["M6", 75.000, 97.084],
  ["M6", 75.000, 101.404],
  ["M6", 75.000, 105.724],
  ["M6", 75.000, 110.044],
  ["M6", 75.000, 114.364],
  ["M6", 75.000, 118.684],
  ["M6", 75.000, 123.004],
  ["M6", 95.000, 2.044],
  ["M6", 95.000, 6.364],
  ["M6", 95.000, 10.684],
  ["M6", 95.000, 15.004],
  ["M6", 95.000, 19.324],
  ["M6", 95.000, 23.644],
  ["M6", 95.000, 27.964],
  ["M6", 95.000, 32.284],
  ["M6", 95.000, 36.604],
  ["M6", 95.000, 40.924],
  ["M6", 95.000, 45.244],
  ["M6", 95.000, 49.564],
  ["M6", 95.000, 53.884],
  ["M6", 95.000, 58.204],
  ["M6", 95.000, 62.524],
  ["M6", 95.000, 66.844],
  ["M6", 95.000, 71.164],
  ["M6", 95.000, 75.484],
  ["M6", 95.000, 79.804],
  ["M6", 95.000, 84.124],
  ["M6", 95.000, 88.444],
  ["M6", 95.000, 92.764],
  ["M6", 95.000, 97.084],
  ["M6", 95.000, 101.404],
  ["M6", 95.000, 105.724],
  ["M6", 95.000, 110.044],
  ["M6", 95.000, 114.364],
  ["M6", 95.000, 118.684],
  ["M6", 95.000, 123.004],
  ["M6", 115.000, 2.044],
  ["M6", 115.000, 6.364],
  ["M6", 115.000, 10.684],
  ["M6", 115.000, 15.004],
  ["M6", 115.000, 19.324],
  ["M6", 115.000, 23.644],
  ["M6", 115.000, 27.964],
  ["M6", 115.000, 32.284],
  ["M6", 115.000, 36.604],
  ["M6", 115.000, 40.924],
  ["M6", 115.000, 45.244],
  ["M6", 115.000, 49.564],
  ["M6", 115.000, 53.884],
  ["M6", 115.000, 58.204],
  ["M6", 115.000, 62.524],
  ["M6", 115.000, 66.844],
  ["M6", 115.000, 71.164],
  ["M6", 115.000, 75.484],
  ["M6", 115.000, 79.804],
  ["M6", 115.000, 84.124],
  ["M6", 115.000, 88.444],
  ["M6", 115.000, 92.764],
  ["M6", 115.000, 97.084],
  ["M6", 115.000, 101.404],
  ["M6", 115.000, 105.724],
  ["M6", 115.000, 110.044],
  ["M6", 115.000, 114.364],
  ["M6", 115.000, 118.684],
  ["M6", 115.000, 123.004],
]
