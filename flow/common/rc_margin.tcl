# repair sees the wire capacitance of the coming kit update (+10% on M1 to M3, +15% on M4 to M7),
# so the frozen design keeps its setup margin when the update is applied by ECO
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 2.02996E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.69351E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.17849E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.97332E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.02568E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.69084E-01

# placement estimates use one average per wire kind: signal wires take the mean of both scales, clock wires run on M4 and up
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.94988E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.66231E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
