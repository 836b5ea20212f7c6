bind skomer_eye port_recorder recorder (.*);
