# Insert the properties inside the marker queue, where they can name its entries.
/^endmodule$/i\
`include "queue_properties.vh"
