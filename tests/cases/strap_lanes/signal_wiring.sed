# a signal net that climbs to TopMetal2 over u_part0
/^END DESIGN$/i\
NETS 1 ;\
    - n_up ( PIN n_up ) + USE SIGNAL\
      + ROUTED TopMetal1 ( 100000 100000 ) ( * 200000 ) TopVia2EWNS ;\
END NETS
