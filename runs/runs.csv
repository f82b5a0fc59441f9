run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
slice-place-1,atu_slice,3_place,33.4,0.0,-4.8,,,3386,slice-compare-fences.rst
slice-place-2,atu_slice,3_4_place_resized,,,,,,,slice-fence-legalization.rst
slice-place-3,atu_slice,3_place,51.4,0.0,-4.8,0,,3639,slice-compare-fences.rst
slice-cts-1,atu_slice,4_cts,,,,,,,slice-clock-tree.rst
slice-cts-2,atu_slice,4_cts,12.6,0.0,-5.2,,,4165,slice-clock-tree.rst
slice-cts-3,atu_slice,4_1_cts failed,,,,,,,slice-clock-tree.rst
slice-cts-4,atu_slice,4_cts,35.2,0.0,5.7,,,4285,slice-clock-tree.rst
