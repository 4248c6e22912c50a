violation type: Metal Spacing
	srcs: net:_016050_ net:_013130_ 
	box ( 101.034, 40.284 ) - ( 101.07, 40.32 ) on Layer M2
