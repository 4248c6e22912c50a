violation type: Metal Spacing
	srcs: net:_016050_ net:_013130_ 
	bbox = ( 101.034, 40.284 ) - ( 101.07, 40.32 ) on Layer M2
violation type: Metal Spacing
	srcs: net:VSS iterm:u_a/B 
	comment: example
	bbox = ( 12.5, 3.1 ) - ( 12.52, 3.15 ) on Layer M1
