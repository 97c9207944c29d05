run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
place_0733,2026-12-25 07:33,bfd2ec5,detailed placement,-0.548,-35.741,not run,8.94% of RUDY tiles,not run,853830,"53.5% utilization, scan chains not stitched, RTL before the local reset registers"
