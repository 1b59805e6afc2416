run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
001,d52e9fd,placement,0.595,0.000,-0.643,0.0998,-,1246588,001_first_placement.rst
002,1373cfc,placement,0.502,0.000,-0.645,0.0990,-,1308075,002_compare_depth_64.rst
