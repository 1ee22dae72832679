# four-state reset check: the crossbar FIFO's count loses its reset, so its head valid stays unknown
/^      count <= '0;$/d
