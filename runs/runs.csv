run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice-place-1,atu_slice,3_place,21.6,0.0,-4.8,,,3386,slice-compare-fences.rst
slice-place-2,atu_slice,3_4_place_resized,,,,,,,slice-fence-legalization.rst
slice-place-3,atu_slice,3_place,-27.9,-452.5,-4.8,0,,3639,slice-compare-fences.rst
