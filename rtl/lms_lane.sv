module lms_lane ();
endmodule
