# from build/route/novara_rpl.def by flow/bumps.py: 7 VDD and 8 VSS bumps on a 50 um array centred on the 151.2 x 226.8 um die, VDD at the centre
[power.sources]
VDD = [
  ["M9", 31.000, 53.400],
  ["M9", 31.000, 58.400],
  ["M9", 31.000, 63.400],
  ["M9", 31.000, 68.400],
  ["M9", 31.000, 73.400],
  ["M9", 21.000, 53.400],
  ["M9", 21.000, 58.400],
  ["M9", 21.000, 63.400],
  ["M9", 21.000, 68.400],
  ["M9", 21.000, 73.400],
  ["M9", 16.000, 53.400],
  ["M9", 16.000, 58.400],
  ["M9", 16.000, 63.400],
  ["M9", 16.000, 68.400],
  ["M9", 16.000, 73.400],
  ["M9", 26.000, 53.400],
  ["M9", 26.000, 58.400],
  ["M9", 26.000, 63.400],
  ["M9", 26.000, 68.400],
  ["M9", 26.000, 73.400],
  ["M9", 31.000, 153.400],
  ["M9", 31.000, 158.400],
  ["M9", 31.000, 163.400],
  ["M9", 31.000, 168.400],
  ["M9", 31.000, 173.400],
  ["M9", 21.000, 153.400],
  ["M9", 21.000, 158.400],
  ["M9", 21.000, 163.400],
  ["M9", 21.000, 168.400],
  ["M9", 21.000, 173.400],
  ["M9", 16.000, 153.400],
  ["M9", 16.000, 158.400],
  ["M9", 16.000, 163.400],
  ["M9", 16.000, 168.400],
  ["M9", 16.000, 173.400],
  ["M9", 26.000, 153.400],
  ["M9", 26.000, 158.400],
  ["M9", 26.000, 163.400],
  ["M9", 26.000, 168.400],
  ["M9", 26.000, 173.400],
  ["M9", 81.000, 3.400],
  ["M9", 81.000, 8.400],
  ["M9", 81.000, 13.400],
  ["M9", 81.000, 18.400],
  ["M9", 81.000, 23.400],
  ["M9", 71.000, 3.400],
  ["M9", 71.000, 8.400],
  ["M9", 71.000, 13.400],
  ["M9", 71.000, 18.400],
  ["M9", 71.000, 23.400],
  ["M9", 66.000, 3.400],
  ["M9", 66.000, 8.400],
  ["M9", 66.000, 13.400],
  ["M9", 66.000, 18.400],
  ["M9", 66.000, 23.400],
  ["M9", 81.000, 103.400],
  ["M9", 81.000, 108.400],
  ["M9", 81.000, 113.400],
  ["M9", 81.000, 118.400],
  ["M9", 81.000, 123.400],
  ["M9", 71.000, 103.400],
  ["M9", 71.000, 108.400],
  ["M9", 71.000, 113.400],
  ["M9", 71.000, 118.400],
  ["M9", 71.000, 123.400],
  ["M9", 66.000, 103.400],
  ["M9", 66.000, 108.400],
  ["M9", 66.000, 113.400],
  ["M9", 66.000, 118.400],
  ["M9", 66.000, 123.400],
  ["M9", 81.000, 203.400],
  ["M9", 81.000, 208.400],
  ["M9", 81.000, 213.400],
  ["M9", 81.000, 218.400],
  ["M9", 81.000, 223.400],
  ["M9", 71.000, 203.400],
  ["M9", 71.000, 208.400],
  ["M9", 71.000, 213.400],
  ["M9", 71.000, 218.400],
  ["M9", 71.000, 223.400],
  ["M9", 66.000, 203.400],
  ["M9", 66.000, 208.400],
  ["M9", 66.000, 213.400],
  ["M9", 66.000, 218.400],
  ["M9", 66.000, 223.400],
  ["M9", 131.000, 53.400],
  ["M9", 131.000, 58.400],
  ["M9", 131.000, 63.400],
  ["M9", 131.000, 68.400],
  ["M9", 131.000, 73.400],
  ["M9", 121.000, 53.400],
  ["M9", 121.000, 58.400],
  ["M9", 121.000, 63.400],
  ["M9", 121.000, 68.400],
  ["M9", 121.000, 73.400],
  ["M9", 131.000, 153.400],
  ["M9", 131.000, 158.400],
  ["M9", 131.000, 163.400],
  ["M9", 131.000, 168.400],
  ["M9", 131.000, 173.400],
  ["M9", 121.000, 153.400],
  ["M9", 121.000, 158.400],
  ["M9", 121.000, 163.400],
  ["M9", 121.000, 168.400],
  ["M9", 121.000, 173.400],
]
VSS = [
  ["M9", 33.500, 3.400],
  ["M9", 33.500, 8.400],
  ["M9", 33.500, 13.400],
  ["M9", 33.500, 18.400],
  ["M9", 33.500, 23.400],
  ["M9", 23.500, 3.400],
  ["M9", 23.500, 8.400],
  ["M9", 23.500, 13.400],
  ["M9", 23.500, 18.400],
  ["M9", 23.500, 23.400],
  ["M9", 18.500, 3.400],
  ["M9", 18.500, 8.400],
  ["M9", 18.500, 13.400],
  ["M9", 18.500, 18.400],
  ["M9", 18.500, 23.400],
  ["M9", 28.500, 3.400],
  ["M9", 28.500, 8.400],
  ["M9", 28.500, 13.400],
  ["M9", 28.500, 18.400],
  ["M9", 28.500, 23.400],
  ["M9", 33.500, 103.400],
  ["M9", 33.500, 108.400],
  ["M9", 33.500, 113.400],
  ["M9", 33.500, 118.400],
  ["M9", 33.500, 123.400],
  ["M9", 23.500, 103.400],
  ["M9", 23.500, 108.400],
  ["M9", 23.500, 113.400],
  ["M9", 23.500, 118.400],
  ["M9", 23.500, 123.400],
  ["M9", 18.500, 103.400],
  ["M9", 18.500, 108.400],
  ["M9", 18.500, 113.400],
  ["M9", 18.500, 118.400],
  ["M9", 18.500, 123.400],
  ["M9", 28.500, 103.400],
  ["M9", 28.500, 108.400],
  ["M9", 28.500, 113.400],
  ["M9", 28.500, 118.400],
  ["M9", 28.500, 123.400],
  ["M9", 33.500, 203.400],
  ["M9", 33.500, 208.400],
  ["M9", 33.500, 213.400],
  ["M9", 33.500, 218.400],
  ["M9", 33.500, 223.400],
  ["M9", 23.500, 203.400],
  ["M9", 23.500, 208.400],
  ["M9", 23.500, 213.400],
  ["M9", 23.500, 218.400],
  ["M9", 23.500, 223.400],
  ["M9", 18.500, 203.400],
  ["M9", 18.500, 208.400],
  ["M9", 18.500, 213.400],
  ["M9", 18.500, 218.400],
  ["M9", 18.500, 223.400],
  ["M9", 28.500, 203.400],
  ["M9", 28.500, 208.400],
  ["M9", 28.500, 213.400],
  ["M9", 28.500, 218.400],
  ["M9", 28.500, 223.400],
  ["M9", 83.500, 53.400],
  ["M9", 83.500, 58.400],
  ["M9", 83.500, 63.400],
  ["M9", 83.500, 68.400],
  ["M9", 83.500, 73.400],
  ["M9", 73.500, 53.400],
  ["M9", 73.500, 58.400],
  ["M9", 73.500, 63.400],
  ["M9", 73.500, 68.400],
  ["M9", 73.500, 73.400],
  ["M9", 68.500, 53.400],
  ["M9", 68.500, 58.400],
  ["M9", 68.500, 63.400],
  ["M9", 68.500, 68.400],
  ["M9", 68.500, 73.400],
  ["M9", 83.500, 153.400],
  ["M9", 83.500, 158.400],
  ["M9", 83.500, 163.400],
  ["M9", 83.500, 168.400],
  ["M9", 83.500, 173.400],
  ["M9", 73.500, 153.400],
  ["M9", 73.500, 158.400],
  ["M9", 73.500, 163.400],
  ["M9", 73.500, 168.400],
  ["M9", 73.500, 173.400],
  ["M9", 68.500, 153.400],
  ["M9", 68.500, 158.400],
  ["M9", 68.500, 163.400],
  ["M9", 68.500, 168.400],
  ["M9", 68.500, 173.400],
  ["M9", 133.500, 3.400],
  ["M9", 133.500, 8.400],
  ["M9", 133.500, 13.400],
  ["M9", 133.500, 18.400],
  ["M9", 133.500, 23.400],
  ["M9", 123.500, 3.400],
  ["M9", 123.500, 8.400],
  ["M9", 123.500, 13.400],
  ["M9", 123.500, 18.400],
  ["M9", 123.500, 23.400],
  ["M9", 133.500, 103.400],
  ["M9", 133.500, 108.400],
  ["M9", 133.500, 113.400],
  ["M9", 133.500, 118.400],
  ["M9", 133.500, 123.400],
  ["M9", 123.500, 103.400],
  ["M9", 123.500, 108.400],
  ["M9", 123.500, 113.400],
  ["M9", 123.500, 118.400],
  ["M9", 123.500, 123.400],
  ["M9", 133.500, 203.400],
  ["M9", 133.500, 208.400],
  ["M9", 133.500, 213.400],
  ["M9", 133.500, 218.400],
  ["M9", 133.500, 223.400],
  ["M9", 123.500, 203.400],
  ["M9", 123.500, 208.400],
  ["M9", 123.500, 213.400],
  ["M9", 123.500, 218.400],
  ["M9", 123.500, 223.400],
]
