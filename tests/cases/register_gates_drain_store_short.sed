# the pixel store is one entry short of the credits, so an arrival can meet a full store that keeps its head
s/localparam int STORED = DEPTH - 1;/localparam int STORED = DEPTH - 2;/
