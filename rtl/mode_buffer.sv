// ============================================================================
// mode_buffer.sv : buffer at which the mode constraints hold a pin
// ============================================================================

module mode_buffer (
    input  logic a,
    output logic y
);

    BUFx2_ASAP7_75t_R u_cell (
        .A (a),
        .Y (y)
    );

endmodule
