kv_slice-place,kv_slice,4_place,,33.9,0.0,-11.1,0.100,,7836.3,runs/kv_slice_route.rst
kv_slice-cts,kv_slice,5_cts,,-3.6,-3.6,-17.7,,,9192.8,runs/kv_slice_route.rst
kv_slice-groute,kv_slice,6_groute,,-14.8,-23.3,-8.0,0,,9192.8,runs/kv_slice_route.rst
