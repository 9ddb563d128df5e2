# port buffers and repair cells arrive without supply connections
global_connect
