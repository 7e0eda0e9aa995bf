# from build/route/novara_rpl.def by flow/bumps.py: 7 VDD and 8 VSS bumps on a 50 um array centred on the 149.796 x 224.64 um die, VDD at the centre
[power.sources]
VDD = [
  ["M9", 31.000, 52.320],
  ["M9", 31.000, 57.320],
  ["M9", 31.000, 62.320],
  ["M9", 31.000, 67.320],
  ["M9", 31.000, 72.320],
  ["M9", 21.000, 52.320],
  ["M9", 21.000, 57.320],
  ["M9", 21.000, 62.320],
  ["M9", 21.000, 67.320],
  ["M9", 21.000, 72.320],
  ["M9", 16.000, 52.320],
  ["M9", 16.000, 57.320],
  ["M9", 16.000, 62.320],
  ["M9", 16.000, 67.320],
  ["M9", 16.000, 72.320],
  ["M9", 26.000, 52.320],
  ["M9", 26.000, 57.320],
  ["M9", 26.000, 62.320],
  ["M9", 26.000, 67.320],
  ["M9", 26.000, 72.320],
  ["M9", 31.000, 152.320],
  ["M9", 31.000, 157.320],
  ["M9", 31.000, 162.320],
  ["M9", 31.000, 167.320],
  ["M9", 31.000, 172.320],
  ["M9", 21.000, 152.320],
  ["M9", 21.000, 157.320],
  ["M9", 21.000, 162.320],
  ["M9", 21.000, 167.320],
  ["M9", 21.000, 172.320],
  ["M9", 16.000, 152.320],
  ["M9", 16.000, 157.320],
  ["M9", 16.000, 162.320],
  ["M9", 16.000, 167.320],
  ["M9", 16.000, 172.320],
  ["M9", 26.000, 152.320],
  ["M9", 26.000, 157.320],
  ["M9", 26.000, 162.320],
  ["M9", 26.000, 167.320],
  ["M9", 26.000, 172.320],
  ["M9", 81.000, 2.320],
  ["M9", 81.000, 7.320],
  ["M9", 81.000, 12.320],
  ["M9", 81.000, 17.320],
  ["M9", 81.000, 22.320],
  ["M9", 71.000, 2.320],
  ["M9", 71.000, 7.320],
  ["M9", 71.000, 12.320],
  ["M9", 71.000, 17.320],
  ["M9", 71.000, 22.320],
  ["M9", 66.000, 2.320],
  ["M9", 66.000, 7.320],
  ["M9", 66.000, 12.320],
  ["M9", 66.000, 17.320],
  ["M9", 66.000, 22.320],
  ["M9", 81.000, 102.320],
  ["M9", 81.000, 107.320],
  ["M9", 81.000, 112.320],
  ["M9", 81.000, 117.320],
  ["M9", 81.000, 122.320],
  ["M9", 71.000, 102.320],
  ["M9", 71.000, 107.320],
  ["M9", 71.000, 112.320],
  ["M9", 71.000, 117.320],
  ["M9", 71.000, 122.320],
  ["M9", 66.000, 102.320],
  ["M9", 66.000, 107.320],
  ["M9", 66.000, 112.320],
  ["M9", 66.000, 117.320],
  ["M9", 66.000, 122.320],
  ["M9", 81.000, 202.320],
  ["M9", 81.000, 207.320],
  ["M9", 81.000, 212.320],
  ["M9", 81.000, 217.320],
  ["M9", 81.000, 222.320],
  ["M9", 71.000, 202.320],
  ["M9", 71.000, 207.320],
  ["M9", 71.000, 212.320],
  ["M9", 71.000, 217.320],
  ["M9", 71.000, 222.320],
  ["M9", 66.000, 202.320],
  ["M9", 66.000, 207.320],
  ["M9", 66.000, 212.320],
  ["M9", 66.000, 217.320],
  ["M9", 66.000, 222.320],
  ["M9", 131.000, 52.320],
  ["M9", 131.000, 57.320],
  ["M9", 131.000, 62.320],
  ["M9", 131.000, 67.320],
  ["M9", 131.000, 72.320],
  ["M9", 121.000, 52.320],
  ["M9", 121.000, 57.320],
  ["M9", 121.000, 62.320],
  ["M9", 121.000, 67.320],
  ["M9", 121.000, 72.320],
  ["M9", 131.000, 152.320],
  ["M9", 131.000, 157.320],
  ["M9", 131.000, 162.320],
  ["M9", 131.000, 167.320],
  ["M9", 131.000, 172.320],
  ["M9", 121.000, 152.320],
  ["M9", 121.000, 157.320],
  ["M9", 121.000, 162.320],
  ["M9", 121.000, 167.320],
  ["M9", 121.000, 172.320],
]
VSS = [
  ["M9", 33.500, 2.320],
  ["M9", 33.500, 7.320],
  ["M9", 33.500, 12.320],
  ["M9", 33.500, 17.320],
  ["M9", 33.500, 22.320],
  ["M9", 23.500, 2.320],
  ["M9", 23.500, 7.320],
  ["M9", 23.500, 12.320],
  ["M9", 23.500, 17.320],
  ["M9", 23.500, 22.320],
  ["M9", 18.500, 2.320],
  ["M9", 18.500, 7.320],
  ["M9", 18.500, 12.320],
  ["M9", 18.500, 17.320],
  ["M9", 18.500, 22.320],
  ["M9", 28.500, 2.320],
  ["M9", 28.500, 7.320],
  ["M9", 28.500, 12.320],
  ["M9", 28.500, 17.320],
  ["M9", 28.500, 22.320],
  ["M9", 33.500, 102.320],
  ["M9", 33.500, 107.320],
  ["M9", 33.500, 112.320],
  ["M9", 33.500, 117.320],
  ["M9", 33.500, 122.320],
  ["M9", 23.500, 102.320],
  ["M9", 23.500, 107.320],
  ["M9", 23.500, 112.320],
  ["M9", 23.500, 117.320],
  ["M9", 23.500, 122.320],
  ["M9", 18.500, 102.320],
  ["M9", 18.500, 107.320],
  ["M9", 18.500, 112.320],
  ["M9", 18.500, 117.320],
  ["M9", 18.500, 122.320],
  ["M9", 28.500, 102.320],
  ["M9", 28.500, 107.320],
  ["M9", 28.500, 112.320],
  ["M9", 28.500, 117.320],
  ["M9", 28.500, 122.320],
  ["M9", 33.500, 202.320],
  ["M9", 33.500, 207.320],
  ["M9", 33.500, 212.320],
  ["M9", 33.500, 217.320],
  ["M9", 33.500, 222.320],
  ["M9", 23.500, 202.320],
  ["M9", 23.500, 207.320],
  ["M9", 23.500, 212.320],
  ["M9", 23.500, 217.320],
  ["M9", 23.500, 222.320],
  ["M9", 18.500, 202.320],
  ["M9", 18.500, 207.320],
  ["M9", 18.500, 212.320],
  ["M9", 18.500, 217.320],
  ["M9", 18.500, 222.320],
  ["M9", 28.500, 202.320],
  ["M9", 28.500, 207.320],
  ["M9", 28.500, 212.320],
  ["M9", 28.500, 217.320],
  ["M9", 28.500, 222.320],
  ["M9", 83.500, 52.320],
  ["M9", 83.500, 57.320],
  ["M9", 83.500, 62.320],
  ["M9", 83.500, 67.320],
  ["M9", 83.500, 72.320],
  ["M9", 73.500, 52.320],
  ["M9", 73.500, 57.320],
  ["M9", 73.500, 62.320],
  ["M9", 73.500, 67.320],
  ["M9", 73.500, 72.320],
  ["M9", 68.500, 52.320],
  ["M9", 68.500, 57.320],
  ["M9", 68.500, 62.320],
  ["M9", 68.500, 67.320],
  ["M9", 68.500, 72.320],
  ["M9", 83.500, 152.320],
  ["M9", 83.500, 157.320],
  ["M9", 83.500, 162.320],
  ["M9", 83.500, 167.320],
  ["M9", 83.500, 172.320],
  ["M9", 73.500, 152.320],
  ["M9", 73.500, 157.320],
  ["M9", 73.500, 162.320],
  ["M9", 73.500, 167.320],
  ["M9", 73.500, 172.320],
  ["M9", 68.500, 152.320],
  ["M9", 68.500, 157.320],
  ["M9", 68.500, 162.320],
  ["M9", 68.500, 167.320],
  ["M9", 68.500, 172.320],
  ["M9", 133.500, 2.320],
  ["M9", 133.500, 7.320],
  ["M9", 133.500, 12.320],
  ["M9", 133.500, 17.320],
  ["M9", 133.500, 22.320],
  ["M9", 123.500, 2.320],
  ["M9", 123.500, 7.320],
  ["M9", 123.500, 12.320],
  ["M9", 123.500, 17.320],
  ["M9", 123.500, 22.320],
  ["M9", 133.500, 102.320],
  ["M9", 133.500, 107.320],
  ["M9", 133.500, 112.320],
  ["M9", 133.500, 117.320],
  ["M9", 133.500, 122.320],
  ["M9", 123.500, 102.320],
  ["M9", 123.500, 107.320],
  ["M9", 123.500, 112.320],
  ["M9", 123.500, 117.320],
  ["M9", 123.500, 122.320],
  ["M9", 133.500, 202.320],
  ["M9", 133.500, 207.320],
  ["M9", 133.500, 212.320],
  ["M9", 133.500, 217.320],
  ["M9", 133.500, 222.320],
  ["M9", 123.500, 202.320],
  ["M9", 123.500, 207.320],
  ["M9", 123.500, 212.320],
  ["M9", 123.500, 217.320],
  ["M9", 123.500, 222.320],
]
