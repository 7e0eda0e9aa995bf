# from build/route/novara_rpl.def by flow/bumps.py: 7 VDD and 8 VSS bumps on a 50 um array centred on the 152.658 x 228.96 um die, VDD at the centre
[power.sources]
VDD = [
  ["M9", 31.000, 54.480],
  ["M9", 31.000, 59.480],
  ["M9", 31.000, 64.480],
  ["M9", 31.000, 69.480],
  ["M9", 31.000, 74.480],
  ["M9", 21.000, 54.480],
  ["M9", 21.000, 59.480],
  ["M9", 21.000, 64.480],
  ["M9", 21.000, 69.480],
  ["M9", 21.000, 74.480],
  ["M9", 26.000, 54.480],
  ["M9", 26.000, 59.480],
  ["M9", 26.000, 64.480],
  ["M9", 26.000, 69.480],
  ["M9", 26.000, 74.480],
  ["M9", 36.000, 54.480],
  ["M9", 36.000, 59.480],
  ["M9", 36.000, 64.480],
  ["M9", 36.000, 69.480],
  ["M9", 36.000, 74.480],
  ["M9", 31.000, 154.480],
  ["M9", 31.000, 159.480],
  ["M9", 31.000, 164.480],
  ["M9", 31.000, 169.480],
  ["M9", 31.000, 174.480],
  ["M9", 21.000, 154.480],
  ["M9", 21.000, 159.480],
  ["M9", 21.000, 164.480],
  ["M9", 21.000, 169.480],
  ["M9", 21.000, 174.480],
  ["M9", 26.000, 154.480],
  ["M9", 26.000, 159.480],
  ["M9", 26.000, 164.480],
  ["M9", 26.000, 169.480],
  ["M9", 26.000, 174.480],
  ["M9", 36.000, 154.480],
  ["M9", 36.000, 159.480],
  ["M9", 36.000, 164.480],
  ["M9", 36.000, 169.480],
  ["M9", 36.000, 174.480],
  ["M9", 81.000, 4.480],
  ["M9", 81.000, 9.480],
  ["M9", 81.000, 14.480],
  ["M9", 81.000, 19.480],
  ["M9", 81.000, 24.480],
  ["M9", 71.000, 4.480],
  ["M9", 71.000, 9.480],
  ["M9", 71.000, 14.480],
  ["M9", 71.000, 19.480],
  ["M9", 71.000, 24.480],
  ["M9", 81.000, 104.480],
  ["M9", 81.000, 109.480],
  ["M9", 81.000, 114.480],
  ["M9", 81.000, 119.480],
  ["M9", 81.000, 124.480],
  ["M9", 71.000, 104.480],
  ["M9", 71.000, 109.480],
  ["M9", 71.000, 114.480],
  ["M9", 71.000, 119.480],
  ["M9", 71.000, 124.480],
  ["M9", 81.000, 204.480],
  ["M9", 81.000, 209.480],
  ["M9", 81.000, 214.480],
  ["M9", 81.000, 219.480],
  ["M9", 81.000, 224.480],
  ["M9", 71.000, 204.480],
  ["M9", 71.000, 209.480],
  ["M9", 71.000, 214.480],
  ["M9", 71.000, 219.480],
  ["M9", 71.000, 224.480],
  ["M9", 131.000, 54.480],
  ["M9", 131.000, 59.480],
  ["M9", 131.000, 64.480],
  ["M9", 131.000, 69.480],
  ["M9", 131.000, 74.480],
  ["M9", 121.000, 54.480],
  ["M9", 121.000, 59.480],
  ["M9", 121.000, 64.480],
  ["M9", 121.000, 69.480],
  ["M9", 121.000, 74.480],
  ["M9", 131.000, 154.480],
  ["M9", 131.000, 159.480],
  ["M9", 131.000, 164.480],
  ["M9", 131.000, 169.480],
  ["M9", 131.000, 174.480],
  ["M9", 121.000, 154.480],
  ["M9", 121.000, 159.480],
  ["M9", 121.000, 164.480],
  ["M9", 121.000, 169.480],
  ["M9", 121.000, 174.480],
]
VSS = [
  ["M9", 33.500, 4.480],
  ["M9", 33.500, 9.480],
  ["M9", 33.500, 14.480],
  ["M9", 33.500, 19.480],
  ["M9", 33.500, 24.480],
  ["M9", 23.500, 4.480],
  ["M9", 23.500, 9.480],
  ["M9", 23.500, 14.480],
  ["M9", 23.500, 19.480],
  ["M9", 23.500, 24.480],
  ["M9", 18.500, 4.480],
  ["M9", 18.500, 9.480],
  ["M9", 18.500, 14.480],
  ["M9", 18.500, 19.480],
  ["M9", 18.500, 24.480],
  ["M9", 28.500, 4.480],
  ["M9", 28.500, 9.480],
  ["M9", 28.500, 14.480],
  ["M9", 28.500, 19.480],
  ["M9", 28.500, 24.480],
  ["M9", 33.500, 104.480],
  ["M9", 33.500, 109.480],
  ["M9", 33.500, 114.480],
  ["M9", 33.500, 119.480],
  ["M9", 33.500, 124.480],
  ["M9", 23.500, 104.480],
  ["M9", 23.500, 109.480],
  ["M9", 23.500, 114.480],
  ["M9", 23.500, 119.480],
  ["M9", 23.500, 124.480],
  ["M9", 18.500, 104.480],
  ["M9", 18.500, 109.480],
  ["M9", 18.500, 114.480],
  ["M9", 18.500, 119.480],
  ["M9", 18.500, 124.480],
  ["M9", 28.500, 104.480],
  ["M9", 28.500, 109.480],
  ["M9", 28.500, 114.480],
  ["M9", 28.500, 119.480],
  ["M9", 28.500, 124.480],
  ["M9", 33.500, 204.480],
  ["M9", 33.500, 209.480],
  ["M9", 33.500, 214.480],
  ["M9", 33.500, 219.480],
  ["M9", 33.500, 224.480],
  ["M9", 23.500, 204.480],
  ["M9", 23.500, 209.480],
  ["M9", 23.500, 214.480],
  ["M9", 23.500, 219.480],
  ["M9", 23.500, 224.480],
  ["M9", 18.500, 204.480],
  ["M9", 18.500, 209.480],
  ["M9", 18.500, 214.480],
  ["M9", 18.500, 219.480],
  ["M9", 18.500, 224.480],
  ["M9", 28.500, 204.480],
  ["M9", 28.500, 209.480],
  ["M9", 28.500, 214.480],
  ["M9", 28.500, 219.480],
  ["M9", 28.500, 224.480],
  ["M9", 83.500, 54.480],
  ["M9", 83.500, 59.480],
  ["M9", 83.500, 64.480],
  ["M9", 83.500, 69.480],
  ["M9", 83.500, 74.480],
  ["M9", 73.500, 54.480],
  ["M9", 73.500, 59.480],
  ["M9", 73.500, 64.480],
  ["M9", 73.500, 69.480],
  ["M9", 73.500, 74.480],
  ["M9", 68.500, 54.480],
  ["M9", 68.500, 59.480],
  ["M9", 68.500, 64.480],
  ["M9", 68.500, 69.480],
  ["M9", 68.500, 74.480],
  ["M9", 83.500, 154.480],
  ["M9", 83.500, 159.480],
  ["M9", 83.500, 164.480],
  ["M9", 83.500, 169.480],
  ["M9", 83.500, 174.480],
  ["M9", 73.500, 154.480],
  ["M9", 73.500, 159.480],
  ["M9", 73.500, 164.480],
  ["M9", 73.500, 169.480],
  ["M9", 73.500, 174.480],
  ["M9", 68.500, 154.480],
  ["M9", 68.500, 159.480],
  ["M9", 68.500, 164.480],
  ["M9", 68.500, 169.480],
  ["M9", 68.500, 174.480],
  ["M9", 133.500, 4.480],
  ["M9", 133.500, 9.480],
  ["M9", 133.500, 14.480],
  ["M9", 133.500, 19.480],
  ["M9", 133.500, 24.480],
  ["M9", 123.500, 4.480],
  ["M9", 123.500, 9.480],
  ["M9", 123.500, 14.480],
  ["M9", 123.500, 19.480],
  ["M9", 123.500, 24.480],
  ["M9", 133.500, 104.480],
  ["M9", 133.500, 109.480],
  ["M9", 133.500, 114.480],
  ["M9", 133.500, 119.480],
  ["M9", 133.500, 124.480],
  ["M9", 123.500, 104.480],
  ["M9", 123.500, 109.480],
  ["M9", 123.500, 114.480],
  ["M9", 123.500, 119.480],
  ["M9", 123.500, 124.480],
  ["M9", 133.500, 204.480],
  ["M9", 133.500, 209.480],
  ["M9", 133.500, 214.480],
  ["M9", 133.500, 219.480],
  ["M9", 133.500, 224.480],
  ["M9", 123.500, 204.480],
  ["M9", 123.500, 209.480],
  ["M9", 123.500, 214.480],
  ["M9", 123.500, 219.480],
  ["M9", 123.500, 224.480],
]
