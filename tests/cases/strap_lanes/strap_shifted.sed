# one VSS strap over u_part1 moved up by 6 um, 2 um past its lane
s/( 960 552980 ) ( 2741280 552980 )/( 960 558980 ) ( 2741280 558980 )/
