module pa_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // both branches share one block name, so that the cell keeps its name when the value changes
  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_tie
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
