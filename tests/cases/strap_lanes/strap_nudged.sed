# the same strap moved up by 2 um, which its lane still holds
s/( 960 552980 ) ( 2741280 552980 )/( 960 554980 ) ( 2741280 554980 )/
