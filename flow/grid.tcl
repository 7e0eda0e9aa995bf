# straps: layer width spacing pitch offset, in um from the core origin
# a set is one VDD and one VSS strap, so each rail repeats at the pitch
set ::grid_straps {
  {M5 0.120 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 4.856 10.8 1.000}
  {M8 1.400 1.100 10.0 1.000}
  {M9 1.400 1.100 10.0 1.000}
}

# one more set in the middle of each pitch over the matrix: M8 across the middle band, M9 over its west part
set ::grid_halved {M8 M9}
