# The repair buffers of the resizing step join the supply nets here, since pdngen connected only the
# cells that it saw.
global_connect
