run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
partition-route-1,partition,0b17889-dirty,route,30.7,0,8.7,0,383,2478,14872,TAPS 7; router markers at the north and south pins where M5 straps reached the die edge; stopped before finish
partition-route-2,partition,0b17889-dirty,final,24.9,0,8.3,0,0,2479,14874,TAPS 7; first whole sign-off: slack met (SS setup +32.6 ps; FF hold +9.2 ps); no port buffers; crossings unlisted; bench builds timed out
partition-route-3,partition,a4e8497-dirty,final,23.2,0,9.6,0,0,2767.5,17088,TAPS 9; port buffers and capture offset buffers; whole sign-off: 26 checks passed and only record failed (no runs/signoff.csv row); gatesim 24 of 24; drop 0.068%
top-route-1,top,,route,31.1,0,10.1,4975,,,33031,global route overflow over u_bank1_a and along the bank row; timing from placement estimates after repair; stopped before detailed routing
top-route-2,top,,route,18.3,0,4.6,0,1,4457,33235,no tracks kept in reserve; one grid marker on M6 under u_part1; hold read at FF
top-route-3,top,f29b48f,detailed route,-26.3,-688.7,8.6,0,66,5117.7,,TAPS 9; placement density 0.60 left 1 overflowed gcell edge; at 0.50 no overflow but 66 router markers at the north-west corner of u_bank1_a; timing after the tree
partition-place-9,partition,c36c15d,placement,-22.1,-4148.7,,0,,2664,,TAPS 9 with scan flops and ideal clocks; every failing endpoint is an ADC capture register that needs the planned insertion; with 100 ps of capture insertion WNS 0
top-place-9,top,f29b48f,placement,-282.6,-60778.4,,,,,,TAPS 9 at density 0.50 with ideal clocks (top-route-3)
top-route-4,top,009215d-dirty,final,36.2,0,6.8,0,1,4278.6,31252,TAPS 7 at density 0.50; hold bands removed before fill so every channel row reaches its taps; lvs wells and slew now pass; banks -79 to -84 ps against all registers once extracted
top-cts-strip,top,8c6af83-dirty,clock tree,-429.2,-256505.6,3.4,,,6049.1,,TAPS 9 trial with the banks at the north edge and the LMS engine with frame control and register file in the middle of the strip; the engine's queues and multipliers pulled apart; dropped
top-route-5,top,58ce270,final,3.5,0,8.4,0,0,5467.7,24495,TAPS 9; slice registers the register word; port buffers in rows under the partitions; channels between partitions blocked; routed with no marker; setup and hold are sign-off's
eco-1,partition,ec18dd5-dirty,eco,23.2,0,10.4,0,0,,,ECO after routing on partition-route-3 at margins of 23 and 10 ps; one hold buffer resized; 2 nets routed again; router's timer
eco-1,top,ec18dd5-dirty,eco,1.6,0,12.1,0,0,,,ECO after routing on top-route-5 at margins of 28 and 12 ps; setup repair stopped at +1.6 ps; 10 hold buffers and 27 cells resized; 1154 nets routed again in 55 to 71 s of detailed routing; router's timer
