# Wire parasitics for the estimates at every stage, written by scripts/wire_rc_fit.py
# from the extracted routing of run R16 (commit dc6584b). Layer and via values are
# fitted on the routed length of each layer and the cut count, and the wire values
# of the placement estimate on the Steiner length. Capacitance carries the factor of
# 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it, and
# resistance is the extraction's nominal value at both.
# Metal1 carries only pin access, so it takes the kit's sheet resistance and
# the capacitance of Metal2.
proc set_wire_parasitics {} {
    set_layer_rc -corner slow -layer Metal1 -resistance 8.4375e-04 -capacitance 1.8791e-04
    set_layer_rc -corner slow -layer Metal2 -resistance 4.3486e-04 -capacitance 1.8791e-04
    set_layer_rc -corner slow -layer Metal3 -resistance 4.4076e-04 -capacitance 2.2097e-04
    set_layer_rc -corner slow -layer Metal4 -resistance 4.3651e-04 -capacitance 2.2219e-04
    set_layer_rc -corner slow -layer Metal5 -resistance 4.3947e-04 -capacitance 2.0345e-04
    set_layer_rc -corner slow -layer TopMetal1 -resistance 1.3418e-05 -capacitance 1.3383e-04
    set_layer_rc -corner slow -via Via1 -resistance 2.0097e-02
    set_layer_rc -corner slow -via Via2 -resistance 2.0096e-02
    set_layer_rc -corner slow -via Via3 -resistance 2.0101e-02
    set_layer_rc -corner slow -via Via4 -resistance 2.0150e-02
    set_layer_rc -corner slow -via TopVia1 -resistance 4.0877e-03
    set_wire_rc -corner slow -signal -resistance 9.1723e-04 -capacitance 2.3428e-04
    set_wire_rc -corner slow -clock -resistance 1.5200e-03 -capacitance 2.4228e-04
    set_layer_rc -corner fast -layer Metal1 -resistance 8.4375e-04 -capacitance 1.4764e-04
    set_layer_rc -corner fast -layer Metal2 -resistance 4.3486e-04 -capacitance 1.4764e-04
    set_layer_rc -corner fast -layer Metal3 -resistance 4.4076e-04 -capacitance 1.7362e-04
    set_layer_rc -corner fast -layer Metal4 -resistance 4.3651e-04 -capacitance 1.7458e-04
    set_layer_rc -corner fast -layer Metal5 -resistance 4.3947e-04 -capacitance 1.5985e-04
    set_layer_rc -corner fast -layer TopMetal1 -resistance 1.3418e-05 -capacitance 1.0515e-04
    set_layer_rc -corner fast -via Via1 -resistance 2.0097e-02
    set_layer_rc -corner fast -via Via2 -resistance 2.0096e-02
    set_layer_rc -corner fast -via Via3 -resistance 2.0101e-02
    set_layer_rc -corner fast -via Via4 -resistance 2.0150e-02
    set_layer_rc -corner fast -via TopVia1 -resistance 4.0877e-03
    set_wire_rc -corner fast -signal -resistance 9.1723e-04 -capacitance 1.8408e-04
    set_wire_rc -corner fast -clock -resistance 1.5200e-03 -capacitance 1.9036e-04
}
