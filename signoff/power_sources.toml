# from build/floorplan/novara_rpl_pdn.def by flow/bumps.py: 7 VDD and 8 VSS bumps on a 50 um array centred on the 156.978 x 235.44 um die
[power.sources]
VDD = [
  ["M9", 31.000, 57.720],
  ["M9", 31.000, 62.720],
  ["M9", 31.000, 67.720],
  ["M9", 31.000, 72.720],
  ["M9", 31.000, 77.720],
  ["M9", 21.000, 57.720],
  ["M9", 21.000, 62.720],
  ["M9", 21.000, 67.720],
  ["M9", 21.000, 72.720],
  ["M9", 21.000, 77.720],
  ["M9", 26.000, 57.720],
  ["M9", 26.000, 62.720],
  ["M9", 26.000, 67.720],
  ["M9", 26.000, 72.720],
  ["M9", 26.000, 77.720],
  ["M9", 36.000, 57.720],
  ["M9", 36.000, 62.720],
  ["M9", 36.000, 67.720],
  ["M9", 36.000, 72.720],
  ["M9", 36.000, 77.720],
  ["M9", 31.000, 157.720],
  ["M9", 31.000, 162.720],
  ["M9", 31.000, 167.720],
  ["M9", 31.000, 172.720],
  ["M9", 31.000, 177.720],
  ["M9", 21.000, 157.720],
  ["M9", 21.000, 162.720],
  ["M9", 21.000, 167.720],
  ["M9", 21.000, 172.720],
  ["M9", 21.000, 177.720],
  ["M9", 26.000, 157.720],
  ["M9", 26.000, 162.720],
  ["M9", 26.000, 167.720],
  ["M9", 26.000, 172.720],
  ["M9", 26.000, 177.720],
  ["M9", 36.000, 157.720],
  ["M9", 36.000, 162.720],
  ["M9", 36.000, 167.720],
  ["M9", 36.000, 172.720],
  ["M9", 36.000, 177.720],
  ["M9", 81.000, 7.720],
  ["M9", 81.000, 12.720],
  ["M9", 81.000, 17.720],
  ["M9", 81.000, 22.720],
  ["M9", 81.000, 27.720],
  ["M9", 71.000, 7.720],
  ["M9", 71.000, 12.720],
  ["M9", 71.000, 17.720],
  ["M9", 71.000, 22.720],
  ["M9", 71.000, 27.720],
  ["M9", 81.000, 107.720],
  ["M9", 81.000, 112.720],
  ["M9", 81.000, 117.720],
  ["M9", 81.000, 122.720],
  ["M9", 81.000, 127.720],
  ["M9", 71.000, 107.720],
  ["M9", 71.000, 112.720],
  ["M9", 71.000, 117.720],
  ["M9", 71.000, 122.720],
  ["M9", 71.000, 127.720],
  ["M9", 81.000, 207.720],
  ["M9", 81.000, 212.720],
  ["M9", 81.000, 217.720],
  ["M9", 81.000, 222.720],
  ["M9", 81.000, 227.720],
  ["M9", 71.000, 207.720],
  ["M9", 71.000, 212.720],
  ["M9", 71.000, 217.720],
  ["M9", 71.000, 222.720],
  ["M9", 71.000, 227.720],
  ["M9", 131.000, 57.720],
  ["M9", 131.000, 62.720],
  ["M9", 131.000, 67.720],
  ["M9", 131.000, 72.720],
  ["M9", 131.000, 77.720],
  ["M9", 121.000, 57.720],
  ["M9", 121.000, 62.720],
  ["M9", 121.000, 67.720],
  ["M9", 121.000, 72.720],
  ["M9", 121.000, 77.720],
  ["M9", 131.000, 157.720],
  ["M9", 131.000, 162.720],
  ["M9", 131.000, 167.720],
  ["M9", 131.000, 172.720],
  ["M9", 131.000, 177.720],
  ["M9", 121.000, 157.720],
  ["M9", 121.000, 162.720],
  ["M9", 121.000, 167.720],
  ["M9", 121.000, 172.720],
  ["M9", 121.000, 177.720],
]
VSS = [
  ["M9", 33.500, 7.720],
  ["M9", 33.500, 12.720],
  ["M9", 33.500, 17.720],
  ["M9", 33.500, 22.720],
  ["M9", 33.500, 27.720],
  ["M9", 23.500, 7.720],
  ["M9", 23.500, 12.720],
  ["M9", 23.500, 17.720],
  ["M9", 23.500, 22.720],
  ["M9", 23.500, 27.720],
  ["M9", 18.500, 7.720],
  ["M9", 18.500, 12.720],
  ["M9", 18.500, 17.720],
  ["M9", 18.500, 22.720],
  ["M9", 18.500, 27.720],
  ["M9", 28.500, 7.720],
  ["M9", 28.500, 12.720],
  ["M9", 28.500, 17.720],
  ["M9", 28.500, 22.720],
  ["M9", 28.500, 27.720],
  ["M9", 33.500, 107.720],
  ["M9", 33.500, 112.720],
  ["M9", 33.500, 117.720],
  ["M9", 33.500, 122.720],
  ["M9", 33.500, 127.720],
  ["M9", 23.500, 107.720],
  ["M9", 23.500, 112.720],
  ["M9", 23.500, 117.720],
  ["M9", 23.500, 122.720],
  ["M9", 23.500, 127.720],
  ["M9", 18.500, 107.720],
  ["M9", 18.500, 112.720],
  ["M9", 18.500, 117.720],
  ["M9", 18.500, 122.720],
  ["M9", 18.500, 127.720],
  ["M9", 28.500, 107.720],
  ["M9", 28.500, 112.720],
  ["M9", 28.500, 117.720],
  ["M9", 28.500, 122.720],
  ["M9", 28.500, 127.720],
  ["M9", 33.500, 207.720],
  ["M9", 33.500, 212.720],
  ["M9", 33.500, 217.720],
  ["M9", 33.500, 222.720],
  ["M9", 33.500, 227.720],
  ["M9", 23.500, 207.720],
  ["M9", 23.500, 212.720],
  ["M9", 23.500, 217.720],
  ["M9", 23.500, 222.720],
  ["M9", 23.500, 227.720],
  ["M9", 18.500, 207.720],
  ["M9", 18.500, 212.720],
  ["M9", 18.500, 217.720],
  ["M9", 18.500, 222.720],
  ["M9", 18.500, 227.720],
  ["M9", 28.500, 207.720],
  ["M9", 28.500, 212.720],
  ["M9", 28.500, 217.720],
  ["M9", 28.500, 222.720],
  ["M9", 28.500, 227.720],
  ["M9", 83.500, 57.720],
  ["M9", 83.500, 62.720],
  ["M9", 83.500, 67.720],
  ["M9", 83.500, 72.720],
  ["M9", 83.500, 77.720],
  ["M9", 73.500, 57.720],
  ["M9", 73.500, 62.720],
  ["M9", 73.500, 67.720],
  ["M9", 73.500, 72.720],
  ["M9", 73.500, 77.720],
  ["M9", 68.500, 57.720],
  ["M9", 68.500, 62.720],
  ["M9", 68.500, 67.720],
  ["M9", 68.500, 72.720],
  ["M9", 68.500, 77.720],
  ["M9", 83.500, 157.720],
  ["M9", 83.500, 162.720],
  ["M9", 83.500, 167.720],
  ["M9", 83.500, 172.720],
  ["M9", 83.500, 177.720],
  ["M9", 73.500, 157.720],
  ["M9", 73.500, 162.720],
  ["M9", 73.500, 167.720],
  ["M9", 73.500, 172.720],
  ["M9", 73.500, 177.720],
  ["M9", 68.500, 157.720],
  ["M9", 68.500, 162.720],
  ["M9", 68.500, 167.720],
  ["M9", 68.500, 172.720],
  ["M9", 68.500, 177.720],
  ["M9", 133.500, 7.720],
  ["M9", 133.500, 12.720],
  ["M9", 133.500, 17.720],
  ["M9", 133.500, 22.720],
  ["M9", 133.500, 27.720],
  ["M9", 123.500, 7.720],
  ["M9", 123.500, 12.720],
  ["M9", 123.500, 17.720],
  ["M9", 123.500, 22.720],
  ["M9", 123.500, 27.720],
  ["M9", 133.500, 107.720],
  ["M9", 133.500, 112.720],
  ["M9", 133.500, 117.720],
  ["M9", 133.500, 122.720],
  ["M9", 133.500, 127.720],
  ["M9", 123.500, 107.720],
  ["M9", 123.500, 112.720],
  ["M9", 123.500, 117.720],
  ["M9", 123.500, 122.720],
  ["M9", 123.500, 127.720],
  ["M9", 133.500, 207.720],
  ["M9", 133.500, 212.720],
  ["M9", 133.500, 217.720],
  ["M9", 133.500, 222.720],
  ["M9", 133.500, 227.720],
  ["M9", 123.500, 207.720],
  ["M9", 123.500, 212.720],
  ["M9", 123.500, 217.720],
  ["M9", 123.500, 222.720],
  ["M9", 123.500, 227.720],
]
