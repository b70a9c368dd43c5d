`timescale 1ns/1ps

package qse_ring_pkg;

  class ring_frame;
    int header;
    int address;
    int data[$];
    int reply[$];
    bit check;
    bit stray;
    bit done;
    bit lost;
    longint sent_cycle;
    longint reply_cycle;

    function new(int header_byte, int address_byte, int bytes[$], bit check_reply);
      header = header_byte;
      address = address_byte;
      data = bytes;
      check = check_reply;
      stray = 0;
      done = 0;
      lost = 0;
    endfunction

    function int operation();
      return (header >> 6) & 3;
    endfunction

    function int target();
      return (header >> 4) & 3;
    endfunction

    function int node();
      return header & 15;
    endfunction

    function string describe();
      return $sformatf("frame op %0d target %0d node %0d address %0d", operation(), target(), node(), address);
    endfunction
  endclass

endpackage
