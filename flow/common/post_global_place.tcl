# buffers from port buffering and timing-driven placement join the supply nets here, not at routing
global_connect
