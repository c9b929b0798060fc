decoupling capacitance of sg13g2_decap_4 and sg13g2_decap_8, typical corner, 1.2 V, 25 C

.lib cornerMOSlv.lib mos_tt
.include decap_cells.sp
.temp 25

vsupply_4 supply_4 0 dc 1.2 ac 1
xdecap_4 supply_4 0 sg13g2_decap_4
vsupply_8 supply_8 0 dc 1.2 ac 1
xdecap_8 supply_8 0 sg13g2_decap_8

* small-signal capacitance from the imaginary part of the supply admittance
* At 1 MHz it equals the value at 1 kHz and at 1 GHz to four digits.
.control
ac lin 1 1meg 1meg
let capacitance_4 = -imag(i(vsupply_4)) / (2 * pi * frequency) * 1e15
let capacitance_8 = -imag(i(vsupply_8)) / (2 * pi * frequency) * 1e15
echo "DECAP sg13g2_decap_4 $&capacitance_4 fF"
echo "DECAP sg13g2_decap_8 $&capacitance_8 fF"
.endc

.end
