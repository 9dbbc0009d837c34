s/^module pss_marker #(/module pss_marker_mutant #(/
s/^  pss_marker_stage u_stage (/  pss_marker_stage_mutant u_stage (/
s/^module pss_marker_stage (/module pss_marker_stage_mutant (/

# Survivor 94 of the mutants run resets the staging unit's live flag to 1.
/if (rst) begin/,/end else begin/s/live <= 1'b0;/live <= 1'b1;/
