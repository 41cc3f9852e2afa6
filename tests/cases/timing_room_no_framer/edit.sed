# Framer endpoints dropped from the table
/\tu_framer\//d
