# one row taller
s/^  SIZE 3488\.18 BY 2189\.6 ;$/  SIZE 3488.18 BY 2192.32 ;/
