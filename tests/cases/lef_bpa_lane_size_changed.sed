# one site wider
s/^  SIZE 745\.2 BY 280\.16 ;$/  SIZE 745.66 BY 280.16 ;/
