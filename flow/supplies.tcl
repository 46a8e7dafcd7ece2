# Repair and port buffers come without supply connections
global_connect
