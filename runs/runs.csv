run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
part-01,2026-12-21,rast_part,before 9da97ad,3_place,0,0,-5.5,n/a,n/a,35456,n/a,part-01.rst
part-02,2026-12-21,rast_part,9da97ad,3_place,0,0,-5.8,n/a,n/a,35655,n/a,part-02.rst
part-03,2026-12-22,rast_part,93c4ccf,3_place,0,0,-5.8,n/a,n/a,35614,7339,part-03.rst
part-04,2026-12-22,rast_part,8a10e53,3_place,0,0,-6.0,n/a,n/a,35622,7339,part-04.rst
