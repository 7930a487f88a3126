# Port buffers and repair buffers join the supply nets here, since pdngen connected only the cells it saw.
global_connect
