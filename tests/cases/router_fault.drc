violation type: Short
  srcs: net1 net2
  bbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M2
