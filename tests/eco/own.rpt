violation type: Metal Spacing
	srcs: net:_016050_ net:_013130_ 
	bbox = ( 101.034, 40.284 ) - ( 101.07, 40.32 ) on Layer M2
violation type: Short
	srcs: net:hold1 net:_013130_ 
	bbox = ( 55.0, 20.0 ) - ( 55.1, 20.1 ) on Layer M3
