# from build/route/novara_rpl.def by flow/bumps.py: 7 VDD and 8 VSS bumps on a 50 um array centred on the 154.062 x 231.12 um die, VDD at the centre
[power.sources]
VDD = [
  ["M9", 31.000, 55.560],
  ["M9", 31.000, 60.560],
  ["M9", 31.000, 65.560],
  ["M9", 31.000, 70.560],
  ["M9", 31.000, 75.560],
  ["M9", 21.000, 55.560],
  ["M9", 21.000, 60.560],
  ["M9", 21.000, 65.560],
  ["M9", 21.000, 70.560],
  ["M9", 21.000, 75.560],
  ["M9", 26.000, 55.560],
  ["M9", 26.000, 60.560],
  ["M9", 26.000, 65.560],
  ["M9", 26.000, 70.560],
  ["M9", 26.000, 75.560],
  ["M9", 36.000, 55.560],
  ["M9", 36.000, 60.560],
  ["M9", 36.000, 65.560],
  ["M9", 36.000, 70.560],
  ["M9", 36.000, 75.560],
  ["M9", 31.000, 155.560],
  ["M9", 31.000, 160.560],
  ["M9", 31.000, 165.560],
  ["M9", 31.000, 170.560],
  ["M9", 31.000, 175.560],
  ["M9", 21.000, 155.560],
  ["M9", 21.000, 160.560],
  ["M9", 21.000, 165.560],
  ["M9", 21.000, 170.560],
  ["M9", 21.000, 175.560],
  ["M9", 26.000, 155.560],
  ["M9", 26.000, 160.560],
  ["M9", 26.000, 165.560],
  ["M9", 26.000, 170.560],
  ["M9", 26.000, 175.560],
  ["M9", 36.000, 155.560],
  ["M9", 36.000, 160.560],
  ["M9", 36.000, 165.560],
  ["M9", 36.000, 170.560],
  ["M9", 36.000, 175.560],
  ["M9", 81.000, 5.560],
  ["M9", 81.000, 10.560],
  ["M9", 81.000, 15.560],
  ["M9", 81.000, 20.560],
  ["M9", 81.000, 25.560],
  ["M9", 71.000, 5.560],
  ["M9", 71.000, 10.560],
  ["M9", 71.000, 15.560],
  ["M9", 71.000, 20.560],
  ["M9", 71.000, 25.560],
  ["M9", 81.000, 105.560],
  ["M9", 81.000, 110.560],
  ["M9", 81.000, 115.560],
  ["M9", 81.000, 120.560],
  ["M9", 81.000, 125.560],
  ["M9", 71.000, 105.560],
  ["M9", 71.000, 110.560],
  ["M9", 71.000, 115.560],
  ["M9", 71.000, 120.560],
  ["M9", 71.000, 125.560],
  ["M9", 81.000, 205.560],
  ["M9", 81.000, 210.560],
  ["M9", 81.000, 215.560],
  ["M9", 81.000, 220.560],
  ["M9", 81.000, 225.560],
  ["M9", 71.000, 205.560],
  ["M9", 71.000, 210.560],
  ["M9", 71.000, 215.560],
  ["M9", 71.000, 220.560],
  ["M9", 71.000, 225.560],
  ["M9", 131.000, 55.560],
  ["M9", 131.000, 60.560],
  ["M9", 131.000, 65.560],
  ["M9", 131.000, 70.560],
  ["M9", 131.000, 75.560],
  ["M9", 121.000, 55.560],
  ["M9", 121.000, 60.560],
  ["M9", 121.000, 65.560],
  ["M9", 121.000, 70.560],
  ["M9", 121.000, 75.560],
  ["M9", 131.000, 155.560],
  ["M9", 131.000, 160.560],
  ["M9", 131.000, 165.560],
  ["M9", 131.000, 170.560],
  ["M9", 131.000, 175.560],
  ["M9", 121.000, 155.560],
  ["M9", 121.000, 160.560],
  ["M9", 121.000, 165.560],
  ["M9", 121.000, 170.560],
  ["M9", 121.000, 175.560],
]
VSS = [
  ["M9", 33.500, 5.560],
  ["M9", 33.500, 10.560],
  ["M9", 33.500, 15.560],
  ["M9", 33.500, 20.560],
  ["M9", 33.500, 25.560],
  ["M9", 23.500, 5.560],
  ["M9", 23.500, 10.560],
  ["M9", 23.500, 15.560],
  ["M9", 23.500, 20.560],
  ["M9", 23.500, 25.560],
  ["M9", 18.500, 5.560],
  ["M9", 18.500, 10.560],
  ["M9", 18.500, 15.560],
  ["M9", 18.500, 20.560],
  ["M9", 18.500, 25.560],
  ["M9", 28.500, 5.560],
  ["M9", 28.500, 10.560],
  ["M9", 28.500, 15.560],
  ["M9", 28.500, 20.560],
  ["M9", 28.500, 25.560],
  ["M9", 33.500, 105.560],
  ["M9", 33.500, 110.560],
  ["M9", 33.500, 115.560],
  ["M9", 33.500, 120.560],
  ["M9", 33.500, 125.560],
  ["M9", 23.500, 105.560],
  ["M9", 23.500, 110.560],
  ["M9", 23.500, 115.560],
  ["M9", 23.500, 120.560],
  ["M9", 23.500, 125.560],
  ["M9", 18.500, 105.560],
  ["M9", 18.500, 110.560],
  ["M9", 18.500, 115.560],
  ["M9", 18.500, 120.560],
  ["M9", 18.500, 125.560],
  ["M9", 28.500, 105.560],
  ["M9", 28.500, 110.560],
  ["M9", 28.500, 115.560],
  ["M9", 28.500, 120.560],
  ["M9", 28.500, 125.560],
  ["M9", 33.500, 205.560],
  ["M9", 33.500, 210.560],
  ["M9", 33.500, 215.560],
  ["M9", 33.500, 220.560],
  ["M9", 33.500, 225.560],
  ["M9", 23.500, 205.560],
  ["M9", 23.500, 210.560],
  ["M9", 23.500, 215.560],
  ["M9", 23.500, 220.560],
  ["M9", 23.500, 225.560],
  ["M9", 18.500, 205.560],
  ["M9", 18.500, 210.560],
  ["M9", 18.500, 215.560],
  ["M9", 18.500, 220.560],
  ["M9", 18.500, 225.560],
  ["M9", 28.500, 205.560],
  ["M9", 28.500, 210.560],
  ["M9", 28.500, 215.560],
  ["M9", 28.500, 220.560],
  ["M9", 28.500, 225.560],
  ["M9", 83.500, 55.560],
  ["M9", 83.500, 60.560],
  ["M9", 83.500, 65.560],
  ["M9", 83.500, 70.560],
  ["M9", 83.500, 75.560],
  ["M9", 73.500, 55.560],
  ["M9", 73.500, 60.560],
  ["M9", 73.500, 65.560],
  ["M9", 73.500, 70.560],
  ["M9", 73.500, 75.560],
  ["M9", 68.500, 55.560],
  ["M9", 68.500, 60.560],
  ["M9", 68.500, 65.560],
  ["M9", 68.500, 70.560],
  ["M9", 68.500, 75.560],
  ["M9", 83.500, 155.560],
  ["M9", 83.500, 160.560],
  ["M9", 83.500, 165.560],
  ["M9", 83.500, 170.560],
  ["M9", 83.500, 175.560],
  ["M9", 73.500, 155.560],
  ["M9", 73.500, 160.560],
  ["M9", 73.500, 165.560],
  ["M9", 73.500, 170.560],
  ["M9", 73.500, 175.560],
  ["M9", 68.500, 155.560],
  ["M9", 68.500, 160.560],
  ["M9", 68.500, 165.560],
  ["M9", 68.500, 170.560],
  ["M9", 68.500, 175.560],
  ["M9", 133.500, 5.560],
  ["M9", 133.500, 10.560],
  ["M9", 133.500, 15.560],
  ["M9", 133.500, 20.560],
  ["M9", 133.500, 25.560],
  ["M9", 123.500, 5.560],
  ["M9", 123.500, 10.560],
  ["M9", 123.500, 15.560],
  ["M9", 123.500, 20.560],
  ["M9", 123.500, 25.560],
  ["M9", 133.500, 105.560],
  ["M9", 133.500, 110.560],
  ["M9", 133.500, 115.560],
  ["M9", 133.500, 120.560],
  ["M9", 133.500, 125.560],
  ["M9", 123.500, 105.560],
  ["M9", 123.500, 110.560],
  ["M9", 123.500, 115.560],
  ["M9", 123.500, 120.560],
  ["M9", 123.500, 125.560],
  ["M9", 133.500, 205.560],
  ["M9", 133.500, 210.560],
  ["M9", 133.500, 215.560],
  ["M9", 133.500, 220.560],
  ["M9", 133.500, 225.560],
  ["M9", 123.500, 205.560],
  ["M9", 123.500, 210.560],
  ["M9", 123.500, 215.560],
  ["M9", 123.500, 220.560],
  ["M9", 123.500, 225.560],
]
